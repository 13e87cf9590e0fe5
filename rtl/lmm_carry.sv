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

  for (genvar d = 1; d <= DEPTH; d++) begin : gen_stage

    // Stage valid
    always_ff @(posedge clk) begin
      if (rst) begin
        valid_stage[d] <= 1'b0;
      end else begin
        valid_stage[d] <= valid_stage[d-1];
      end
    end

    // Data loads behind a valid stage only
    always_ff @(posedge clk) begin
      if (valid_stage[d-1]) begin
        data_stage[d] <= data_stage[d-1];
      end
    end

  end

  assign valid_out = valid_stage[DEPTH];
  assign data_out  = data_stage[DEPTH];

endmodule
