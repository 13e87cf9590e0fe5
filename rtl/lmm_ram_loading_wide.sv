// ---------------------------------------------------------------------------
// lmm_ram_loading_wide.sv: one 256x256 loading macro with its mouth logic
// ---------------------------------------------------------------------------

// One macro of lmm_stepper_f60's loading memory, with the logic that stands
// at its pin face: the merge of a window write into the word read in the
// cycle before, and the select of the row half that a read answers with.
// The module is kept through synthesis, so that the pin channel carries the
// written row in and the selected half out (about 290 nets) in place of the
// 256-bit words each way (specification, power revision, loading mouths).
//
// The chip and write enables are held off while scan_en is 1, so a scan
// shift never reads or writes the macro. The macro has no write mask: a
// write stores the whole word.
//
// With CLOCK_GATE set, the macro's clock pin is driven by a clock gate of the
// kit, opened by the chip enable, so the pin sees a rising edge only in a
// cycle that reads or writes the macro. The gate's test enable is tied low:
// in scan shift the chip enable is 0 and the macro's clock stays off. The
// gate is a strong cell, so that it drives the 25 fF clock pin within the
// clock-pin slew limit as the last stage of the pin's clock.
(* keep_hierarchy *)
module lmm_ram_loading_wide #(
  parameter bit CLOCK_GATE = 1'b1
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,

  // Window write: the row and the half of the word it replaces
  input  logic [127:0] write_row,
  input  logic         write_half,

  // Read: the half of the word read in the cycle before
  input  logic         read_half,
  output logic [127:0] half_data
);

  logic         chip_enable;
  logic         write_enable;
  logic         macro_clock;
  logic [255:0] read_word;
  logic [255:0] merged_word;

  assign chip_enable  = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  // The written row in its half, the other half as read
  assign merged_word = write_half ? {write_row, read_word[127:0]} : {read_word[255:128], write_row};

  // The half that the read row lies in
  assign half_data = read_half ? read_word[255:128] : read_word[127:0];

  if (CLOCK_GATE) begin : gen_clock_gate
    ICGx2_ASAP7_75t_SL u_clock_gate (
      .CLK  (clk),
      .ENA  (chip_enable),
      .SE   (1'b0),
      .GCLK (macro_clock)
    );
  end else begin : gen_clock
    assign macro_clock = clk;
  end

  fakeram7_256x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (merged_word),
    .rd_out  (read_word)
  );

endmodule
