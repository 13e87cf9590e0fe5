// ---------------------------------------------------------------------------
// lmm_scan_macro_watch.sv: macro enables and contents during a shift
// ---------------------------------------------------------------------------

// Bound into every macro model by the flush bench. At time 0 it fills the
// macro with known words, because unknown words could change unseen. While
// the bench shifts, the enable and write pins must be 0 at every clock edge.
// After the shift every word must still hold what was written.
module lmm_scan_macro_watch #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 256
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  ref   logic [WIDTH-1:0] contents [DEPTH]
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_REPORTS = 4;

  logic [WIDTH-1:0] preload [DEPTH];
  int               enable_faults = 0;
  int               changed_words = 0;

  // Known contents
  initial begin
    for (int word = 0; word < DEPTH; word++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index += 32) begin
        preload[word][bit_index +: 32] = $urandom;
      end
      contents[word] = preload[word];
    end
  end

  // Enables held off
  always @(posedge clk) begin
    if (lmm_scan_tb.shifting && (enable !== 1'b0 || write !== 1'b0)) begin
      enable_faults++;
      if (enable_faults <= MAX_REPORTS) begin
        $error("SCAN %m: enable %b, write %b at a shift edge", enable, write);
      end
    end
  end

  // Contents after the shift
  initial begin
    wait (lmm_scan_tb.shift_over);
    for (int word = 0; word < DEPTH; word++) begin
      if (contents[word] !== preload[word]) begin
        changed_words++;
        if (changed_words <= MAX_REPORTS) begin
          $error("SCAN %m: word %0d changed from %h to %h", word, preload[word], contents[word]);
        end
      end
    end
    $display("SCAN %m: %0d words, %0d changed, %0d enable faults", DEPTH, changed_words, enable_faults);
    lmm_scan_tb.macros_checked++;
    lmm_scan_tb.macro_faults += changed_words + enable_faults;
  end

endmodule
