# ---------------------------------------------------------------------------
# cell_models.tcl: run-time cell models for netlist simulation
# ---------------------------------------------------------------------------
# Usage: tclsh cell_models.tcl MODEL_DIR OUT_DIR
#
# The kit ships behavioural models of its RVT cells only. The netlists also
# hold LVT and SLVT cells, whose function is the same, so each model file is
# written once for each threshold voltage with the cell names renamed. The
# copies go to a build folder and are never committed.
#
# Flip-flop and latch outputs get a delay of 20 ps. Without it a register
# behind a clock gate or a clock buffer, whose edge comes a few zero-delay
# steps after the root's, samples the new value of a register on the root.
# OUT_DIR/cells.f lists the copies.

if { [llength $argv] != 2 } {
  puts stderr "usage: tclsh cell_models.tcl MODEL_DIR OUT_DIR"
  exit 2
}
lassign $argv model_dir out_dir

set model_files {
  asap7sc7p5t_INVBUF_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  asap7sc7p5t_AO_RVT_TT_201020.v
  asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SEQ_RVT_TT_220101.v
  empty.v
}
set flavors          {R L SL}
set clock_to_output  0.02

file mkdir $out_dir
set list [open [file join $out_dir cells.f] w]

foreach model $model_files {
  set path [file join $model_dir $model]
  if { ![file readable $path] } {
    puts stderr "cell_models: $path is missing"
    exit 1
  }
  set source [open $path r]
  set text   [read $source]
  close $source

  # Register outputs
  regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $text "buf #($clock_to_output) (\\1, \\2);" text

  foreach flavor $flavors {
    set copy [regsub -all {_ASAP7_75t_R\y} $text "_ASAP7_75t_$flavor"]
    set name [file rootname $model]_$flavor.v
    set out  [open [file join $out_dir $name] w]
    puts -nonewline $out $copy
    close $out
    puts $list [file join $out_dir $name]
  }
}

close $list
puts "cell_models: [expr {[llength $model_files] * [llength $flavors]}] model files in $out_dir"
