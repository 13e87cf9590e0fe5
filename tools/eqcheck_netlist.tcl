# ---------------------------------------------------------------------------
# eqcheck_netlist.tcl: netlist copy without the scan outputs
# ---------------------------------------------------------------------------
# Run by tclsh: tclsh tools/eqcheck_netlist.tcl NETLIST COPY PORT
# The RTL ties the scan outputs low and layout rewires them, so the
# equivalence check leaves them out of both designs. The port leaves the top
# module's port list and its declaration becomes a wire, so the cells that
# drive it stay legal.

lassign $argv netlist_file copy_file port

set channel [open $netlist_file r]
set text [read $channel]
close $channel

# Port list of the top module
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set stripped [regsub -all "\[ \t\n\]*,\[ \t\n\]*$port\\y" $header ""]
if {$stripped eq $header} {
    puts stderr "eqcheck_netlist: $port is not in the port list of $netlist_file"
    exit 1
}

# Declaration
set body [string range $text $header_end+1 end]
set count [regsub "\n(\[ \t\]*)output(\[^;\]*\[ \t\])$port;" $body "\n\\1wire\\2$port;" body]
if {$count != 1} {
    puts stderr "eqcheck_netlist: no output declaration of $port in $netlist_file"
    exit 1
}

set channel [open $copy_file w]
puts -nonewline $channel $stripped$body
close $channel
