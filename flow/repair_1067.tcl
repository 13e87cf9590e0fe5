# ---------------------------------------------------------------------------
# repair_1067.tcl: the grade's hook after the clock tree
# ---------------------------------------------------------------------------
# A root buffer for clk at its port (flow/clock_port_buffer.tcl), the taps,
# chain order and repairs of the 937.5 MHz part (flow/repair.tcl), then the
# trace of every spare flop's clock to the clk port
# (flow/spares_check_1067.tcl).

source [file join [file dirname [info script]] clock_port_buffer.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] spares_check_1067.tcl]
