# ---------------------------------------------------------------------------
# eqcheck_job.tcl: eqcheck job of the RTL against a netlist
# ---------------------------------------------------------------------------
# Run by tclsh: tclsh tools/eqcheck_job.tcl TOP LIBERTY.. > job.yaml
# Paths in the job count from the check's own folder, with the inputs in in/.
# The synthesized and the placed netlist take the same job.

set top       [lindex $argv 0]
set libraries [lrange $argv 1 end]

set quoted {}
foreach library $libraries {
    lappend quoted '$library'
}

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/$top.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join $quoted {, }]\]"

# Registers keep their names, so the stages and hints of synthesis guide the proof
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "hints: \['in/hints'\]"

# Clock gates of synthesis stand for the RTL's enables
puts "clock_gates: as_enables"

# Two asynchronous clocks: glitches and crossings are left to the crossing check
puts "clock: \['clk', 'apb_pclk'\]"
puts "control_rule: off"

# Functional mode
puts "constants: {scan_en: 0}"

# Budgets and results
puts "threads: 4"
puts "budget_wall_s: 3600"
puts "report_json: report.json"
puts "log_file: eqcheck.log"
