// ---------------------------------------------------------------------------
// lmm_sync.sv: two-flop synchronizer
// ---------------------------------------------------------------------------

// Each bit crosses on its own, so a multi-bit input must be a set of
// independent levels or toggles. The reset is synchronous. A reset
// synchronizer ties it low and shifts the pin's level in instead.
module lmm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_first <= async_in;
      stage_last  <= stage_first;
    end
  end

  assign sync_out = stage_last;

endmodule
