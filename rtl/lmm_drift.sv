// ---------------------------------------------------------------------------
// lmm_drift.sv: factor multipliers and drift accumulators
// ---------------------------------------------------------------------------

module lmm_drift
  import lmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         valid_in,
  input  logic         first_in,
  input  weight_t      w_in,
  input  loading_vec_t l_in,
  output logic         valid_out,
  output accum_vec_t   acc_out
);

  // Stage valid bits
  logic valid_partial;
  logic valid_product;
  logic valid_accumulate;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_partial    <= 1'b0;
      valid_product    <= 1'b0;
      valid_accumulate <= 1'b0;
    end else begin
      valid_partial    <= valid_in;
      valid_product    <= valid_partial;
      valid_accumulate <= valid_product;
    end
  end

  // First forward of a turn, beside the products
  logic first_partial;
  logic first_product;

  always_ff @(posedge clk) begin
    if (valid_in) begin
      first_partial <= first_in;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_partial) begin
      first_product <= first_partial;
    end
  end

  // Weight halves: w = w_high * 2^9 + w_low, w_low unsigned
  logic signed [9:0] weight_low;
  logic signed [8:0] weight_high;

  assign weight_low  = {1'b0, w_in[8:0]};
  assign weight_high = w_in[17:9];

  for (genvar k = 0; k < NUM_FACTORS; k++) begin : gen_factor

    loading_t           loading;
    logic signed [26:0] partial_low;
    logic signed [26:0] partial_high;
    logic signed [35:0] high_shifted;
    logic signed [35:0] product;
    accum_t             accumulator;
    accum_t             accumulator_base;

    assign loading = l_in[k];

    // ---------------------------------------------------------------------------
    // Stage a: two partial products
    // ---------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (valid_in) begin
        partial_low  <= 27'(loading) * 27'(weight_low);
        partial_high <= 27'(loading) * 27'(weight_high);
      end
    end

    // ---------------------------------------------------------------------------
    // Stage b: w * l_k, the shifted sum
    // ---------------------------------------------------------------------------

    assign high_shifted = {partial_high, 9'b0};

    always_ff @(posedge clk) begin
      if (valid_partial) begin
        product <= high_shifted + 36'(partial_low);
      end
    end

    // ---------------------------------------------------------------------------
    // Stage c: N3, accumulate and clear
    // ---------------------------------------------------------------------------

    // The loop closes in this cycle: nothing else may join the adder
    assign accumulator_base = first_product ? '0 : accumulator;

    always_ff @(posedge clk) begin
      if (valid_product) begin
        accumulator <= accumulator_base + 48'(product);
      end
    end

    assign acc_out[k] = accumulator;

  end

  assign valid_out = valid_accumulate;

endmodule
