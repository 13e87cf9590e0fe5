// ---------------------------------------------------------------------------
// fakeram7_256x256.sv: behavioural model of the wide loading macro
// ---------------------------------------------------------------------------

// Pins as the kit's abstract gives them. A write stores the word as written,
// where the kit's own model ORs it into the old one.
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // Write or read; read data holds otherwise
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
