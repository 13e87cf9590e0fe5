// ---------------------------------------------------------------------------
// lmm_sram_edges_watch.sv: rising edges and accesses of each SRAM clock pin
// ---------------------------------------------------------------------------

// Compiled with the top-level bench by make sram-edges-f60, and never by
// sign-off's bench. The binds at the end put one watch on each of the 20
// SRAM clock pins of lmm_stepper_f60: the clk of every loading macro model
// and the rclk and wclk of every state macro model, in the RTL and in a
// netlist alike.
//
// The check "edges against accesses" (specification, section 12.8) holds
// each pin's rising edges to its port's accesses over the workload's steady
// window. The bench prints that window at the end of the run, so the watch
// judges nothing itself: it writes every event with its time to the file
// that +sram_edges_file names, and tests/sram_edges/sram_edges_verdict.py
// counts the events inside the window afterwards.
//
// Lines of the file, times in ps:
//   PIN index path pin      one line a watched pin, path is the watch's own
//   E index time            a rising edge (to 1) at the macro's clock pin
//   A index time            an access: a rising edge of the bench's core
//                           clock lmm_tb.clk with the port's enable at 1
//   X index time what       the clock pin rose to an unknown value (pin), or
//                           the enable was unknown at a core clock edge
//                           (enable)
//
// The enable is sampled at the core clock's edge, before the registers
// behind it change: in the RTL they change in the edge's nonblocking updates,
// in a netlist 20 ps after it (tests/scan/cell_models.tcl).

package lmm_sram_edges_pkg;

  // The events file, opened by the first watch, and the watches so far
  int events_channel = 0;
  int pins_watched   = 0;

  function automatic int events_file();
    string path;
    if (events_channel == 0) begin
      if (!$value$plusargs("sram_edges_file=%s", path))
        $fatal(1, "sram_edges: +sram_edges_file=PATH is missing");
      events_channel = $fopen(path, "w");
      if (events_channel == 0)
        $fatal(1, "sram_edges: cannot write %s", path);
    end
    return events_channel;
  endfunction

  // Simulation time in whole ps, from a time in ns
  function automatic longint time_ps(input realtime now_ns);
    return longint'($floor(now_ns * 1000.0 + 0.5));
  endfunction

endpackage

module lmm_sram_edges_watch
  import lmm_sram_edges_pkg::*;
#(
  parameter string PIN = "clk"
) (
  input logic pin_clock,
  input logic enable
);

  timeunit 1ns;
  timeprecision 1ps;

  int index   = -1;
  int channel = 0;

  initial begin
    channel = events_file();
    index   = pins_watched;
    pins_watched++;
    $fwrite(channel, "PIN %0d %m %s\n", index, PIN);
  end

  // Rising edges at the macro's own clock pin
  always @(posedge pin_clock) begin
    if (channel != 0) begin
      if (pin_clock === 1'b1)
        $fwrite(channel, "E %0d %0d\n", index, time_ps($realtime));
      else
        $fwrite(channel, "X %0d %0d pin\n", index, time_ps($realtime));
    end
  end

  // Accesses: edges of the ungated core clock with the port's enable at 1
  always @(posedge lmm_tb.clk) begin
    if (channel != 0) begin
      if (enable === 1'b1)
        $fwrite(channel, "A %0d %0d\n", index, time_ps($realtime));
      else if (enable !== 1'b0)
        $fwrite(channel, "X %0d %0d enable\n", index, time_ps($realtime));
    end
  end

endmodule

// ---------------------------------------------------------------------------
// One watch a clock pin
// ---------------------------------------------------------------------------
// The loading macro's clk opens with its chip enable, the state macro's rclk
// with its read enable and its wclk with its write enable (specification,
// section 12.2).

bind fakeram7_256x256 lmm_sram_edges_watch #(
  .PIN ("clk")
) u_edges_clk (
  .pin_clock (clk),
  .enable    (ce_in)
);

bind fakeregfile_128x64 lmm_sram_edges_watch #(
  .PIN ("rclk")
) u_edges_rclk (
  .pin_clock (rclk),
  .enable    (ren_in)
);

bind fakeregfile_128x64 lmm_sram_edges_watch #(
  .PIN ("wclk")
) u_edges_wclk (
  .pin_clock (wclk),
  .enable    (wen_in)
);
