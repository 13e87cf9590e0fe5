# ---------------------------------------------------------------------------
# design_files.tcl: RTL file list of a design file
# ---------------------------------------------------------------------------
# Usage: tclsh scripts/design_files.tcl DESIGN_JSON
# Prints the design file's "files" list, one path a line, in compile order,
# for synthesis. Exits 1 when the file or its list is missing or empty.

package require json

if { [llength $argv] != 1 } {
  puts stderr "usage: tclsh scripts/design_files.tcl DESIGN_JSON"
  exit 1
}
set design_file [lindex $argv 0]
if { [catch {open $design_file r} channel] } {
  puts stderr "design_files: cannot read $design_file"
  exit 1
}
set design [json::json2dict [read $channel]]
close $channel

if { ![dict exists $design files] || [llength [dict get $design files]] == 0 } {
  puts stderr "design_files: $design_file has no files list"
  exit 1
}
foreach path [dict get $design files] {
  puts $path
}
