// ---------------------------------------------------------------------------
// lmm_carry.sv: delay line for fields beside the units
// ---------------------------------------------------------------------------

module lmm_carry #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  // Stage 0 is the input, stage d the d-th register
  logic             valid_stage [DEPTH+1];
  logic [WIDTH-1:0] data_stage  [DEPTH+1];

  assign valid_stage[0] = valid_in;
  assign data_stage[0]  = data_in;

  // Each stage's registers are declared in its own block, so the netlist and
  // the RTL name every register bit alike (gen_stage[d].data[b]).
  for (genvar d = 1; d <= DEPTH; d++) begin : gen_stage
    logic             valid;
    logic [WIDTH-1:0] data;

    // Stage valid
    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_stage[d-1];
      end
    end

    // Data loads behind a valid stage only
    always_ff @(posedge clk) begin
      if (valid_stage[d-1]) begin
        data <= data_stage[d-1];
      end
    end

    assign valid_stage[d] = valid;
    assign data_stage[d]  = data;
  end

  assign valid_out = valid_stage[DEPTH];
  assign data_out  = data_stage[DEPTH];

endmodule
