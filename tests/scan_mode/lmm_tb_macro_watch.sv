// ---------------------------------------------------------------------------
// lmm_tb_macro_watch.sv: macro enables at the pins while scan_en is 1
// ---------------------------------------------------------------------------

// Compiled with the top-level bench by make scan-mode-f60, and never by
// sign-off's bench, which drives the design through its ports alone. The
// binds at the end put one watch into every macro model, so that it sees
// the enables at the macro's own pins, in the RTL and in a netlist alike.
//
// While scan_en is 1 no macro may be read or written (specification,
// section 8; interface specification, section 5.4), so an enable at a clock
// edge then is an assertion failure. The watch also counts the accesses it
// sees and times the last loading access, so that the bench can tell
// whether a window write's read or write reached the macro before scan_en
// rose. A loading macro is enabled by its chip enable and writes when its
// write enable is also 1. A state macro's read and write enables act alone.
//
// The enables are sampled at every rising edge of the ungated core clock,
// the bench's lmm_tb.clk, not at the macro's clock pins. Each SRAM clock
// pin of lmm_stepper_f60 is gated by its port's enable (specification,
// section 12.2): a loading macro's clk rises only with ce_in at 1, a state
// macro's rclk only with ren_in at 1 and its wclk only with wen_in at 1. A
// watch on a gated pin sees only the edges that the gate passed, so it
// would miss a state write enable in a cycle without a read of the same
// macro, and a loading write enable without the chip enable, and it would
// count no state write that came without a read. At the core clock the
// watch sees every edge, as the specification's scan mode check asks
// (section 12.3); the pins' edges are the check of make sram-edges-f60.
module lmm_tb_macro_watch
  import lmm_tb_pkg::*;
#(
  parameter bit LOADING = 1
) (
  input logic enable,
  input logic write
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    if (LOADING) loading_watched++;
    else state_watched++;
  end

  // Enables held off while scan_en is 1
  always @(posedge lmm_tb.clk) begin
    if (lmm_tb.scan_en !== 1'b0 && (enable !== 1'b0 || write !== 1'b0)) begin
      enables_in_scan++;
      $error("MACRO %m: enable %b, write %b at a clk edge with scan_en %b", enable, write, lmm_tb.scan_en);
    end
  end

  // Accesses
  always @(posedge lmm_tb.clk) begin
    if (LOADING) begin
      if (enable === 1'b1 && write === 1'b1) begin
        loading_writes++;
        loading_write_time = $realtime;
      end else if (enable === 1'b1) begin
        loading_reads++;
        loading_read_time = $realtime;
      end
    end else begin
      if (enable === 1'b1) state_reads++;
      if (write === 1'b1) state_writes++;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// One watch a macro model
// ---------------------------------------------------------------------------

`ifdef LMM_PART_F60
bind fakeram7_256x256 lmm_tb_macro_watch #(
  .LOADING (1)
) u_watch (
  .enable (ce_in),
  .write  (we_in)
);
`else
bind fakeram_256x128 lmm_tb_macro_watch #(
  .LOADING (1)
) u_watch (
  .enable (ce_in),
  .write  (we_in)
);
`endif

bind fakeregfile_128x64 lmm_tb_macro_watch #(
  .LOADING (0)
) u_watch (
  .enable (ren_in),
  .write  (wen_in)
);
