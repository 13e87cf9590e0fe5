// ---------------------------------------------------------------------------
// lmm_update.sv: projection and log-forward update
// ---------------------------------------------------------------------------
// The operand's saturation (N4 or N9, any factor) and the update's (N5 or
// N10) also give one-cycle pulses, registered at the edge that registers
// the clamped value, for the SAT_POINTS register.

module lmm_update
  import lmm_pkg::*;
#(
  parameter bit CORRECTOR = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid_in,
  input  lfwd_t        x_in,
  input  lfwd_t        h_in,
  input  loading_vec_t l_in,
  input  normal_vec_t  z_in,
  input  accum_vec_t   a_in,
  input  accum_vec_t   c_in,
  output logic         valid_out,
  output lfwd_t        x_out,
  output logic         operand_saturated_out,
  output logic         update_saturated_out
);

  // Operand sum: A + Z * 2^22 (N4) or A + C + Z * 2^23 (N9), then rne by 2^OPERAND_SHIFT
  localparam int OPERAND_SHIFT = CORRECTOR ? 17 : 16;
  localparam int OPERAND_WIDTH = CORRECTOR ? 50 : 49;

  // Update sum: at most 7 terms of magnitude 2^40 for up to 6 factors
  localparam int UPDATE_WIDTH = 44;

  localparam operand_t OPERAND_MAX = operand_t'(24'h7fffff);
  localparam operand_t OPERAND_MIN = operand_t'(24'h800000);
  localparam lfwd_t    LFWD_MAX    = lfwd_t'(24'h7fffff);
  localparam lfwd_t    LFWD_MIN    = lfwd_t'(24'h800000);

  // Stage valid bits
  logic valid_operand;
  logic valid_partial;
  logic valid_product;
  logic valid_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_operand <= 1'b0;
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_update  <= 1'b0;
    end else begin
      valid_operand <= valid_in;
      valid_partial <= valid_operand;
      valid_product <= valid_partial;
      valid_update  <= valid_product;
    end
  end

  // Difference x - h, exact, beside the products
  logic signed [24:0] difference_next;
  logic signed [24:0] difference_operand;
  logic signed [24:0] difference_partial;
  logic signed [24:0] difference_product;

  assign difference_next = 25'(x_in) - 25'(h_in);

  always_ff @(posedge clk) begin
    if (valid_in) begin
      difference_operand <= difference_next;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_operand) begin
      difference_partial <= difference_operand;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_partial) begin
      difference_product <= difference_partial;
    end
  end

  logic signed [41:0]     product [NUM_FACTORS];
  logic [NUM_FACTORS-1:0] operand_clamped;

  for (genvar k = 0; k < NUM_FACTORS; k++) begin : gen_factor

    // ---------------------------------------------------------------------------
    // Stage a: N4 or N9, the projection operand
    // ---------------------------------------------------------------------------

    // Half an LSB sits below the normal's bits, so the add takes it for free.
    // A tie leaves the low bits at zero and rounds up by one, so clearing
    // bit 0 of the quotient gives the even one.
    accum_t                                        accumulator_a;
    logic signed [OPERAND_WIDTH-1:0]               operand_sum;
    logic signed [OPERAND_WIDTH-OPERAND_SHIFT-1:0] operand_quotient;
    logic                                          operand_tie;
    operand_t                                      operand_next;
    operand_t                                      operand;
    loading_t                                      loading_operand;

    assign accumulator_a = a_in[k];

    if (CORRECTOR) begin : gen_corrector
      accum_t             accumulator_c;
      logic signed [38:0] normal_scaled;

      assign accumulator_c = c_in[k];
      assign normal_scaled = {z_in[k], 23'h010000};
      assign operand_sum   = 50'(accumulator_a) + 50'(accumulator_c) + 50'(normal_scaled);
    end else begin : gen_predictor
      logic signed [37:0] normal_scaled;

      assign normal_scaled = {z_in[k], 22'h008000};
      assign operand_sum   = 49'(accumulator_a) + 49'(normal_scaled);
    end

    assign operand_tie      = operand_sum[OPERAND_SHIFT-1:0] == '0;
    assign operand_quotient = {operand_sum[OPERAND_WIDTH-1:OPERAND_SHIFT+1], operand_sum[OPERAND_SHIFT] & ~operand_tie};

    // The quotient leaves the 24-bit range when its bits 32 to 23 differ
    assign operand_clamped[k] = !(operand_quotient[32:23] == '0 || operand_quotient[32:23] == '1);

    always_comb begin
      if (!operand_clamped[k]) begin
        operand_next = operand_quotient[23:0];
      end else if (operand_quotient[32]) begin
        operand_next = OPERAND_MIN;
      end else begin
        operand_next = OPERAND_MAX;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_in) begin
        operand         <= operand_next;
        loading_operand <= l_in[k];
      end
    end

    // ---------------------------------------------------------------------------
    // Stage b: two partial products of l_k and the operand halves
    // ---------------------------------------------------------------------------

    logic signed [12:0] operand_low;
    logic signed [11:0] operand_high;
    logic signed [29:0] partial_low;
    logic signed [29:0] partial_high;

    assign operand_low  = {1'b0, operand[11:0]};
    assign operand_high = operand[23:12];

    always_ff @(posedge clk) begin
      if (valid_operand) begin
        partial_low  <= 30'(loading_operand) * 30'(operand_low);
        partial_high <= 30'(loading_operand) * 30'(operand_high);
      end
    end

    // ---------------------------------------------------------------------------
    // Stage c: l_k * operand, the shifted sum
    // ---------------------------------------------------------------------------

    logic signed [41:0] high_shifted;

    assign high_shifted = {partial_high, 12'b0};

    always_ff @(posedge clk) begin
      if (valid_partial) begin
        product[k] <= high_shifted + 42'(partial_low);
      end
    end

  end

  // Saturation pulse of a valid operand, any factor
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_saturated_out <= 1'b0;
    end else begin
      operand_saturated_out <= valid_in & (operand_clamped != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage d: N5 or N10, x * 2^16 + sum_k l_k * operand_k - h * 2^16
  // ---------------------------------------------------------------------------

  // Half an LSB again sits below the difference's bits
  logic signed [40:0]              difference_scaled;
  logic signed [UPDATE_WIDTH-1:0]  update_sum;
  logic signed [UPDATE_WIDTH-17:0] update_quotient;
  logic                            update_tie;
  lfwd_t                           update_next;
  logic                            update_clamped;

  assign difference_scaled = {difference_product, 16'h8000};

  always_comb begin
    update_sum = UPDATE_WIDTH'(difference_scaled);
    for (int k = 0; k < NUM_FACTORS; k++) begin
      update_sum = update_sum + UPDATE_WIDTH'(product[k]);
    end
  end

  assign update_tie      = update_sum[15:0] == '0;
  assign update_quotient = {update_sum[UPDATE_WIDTH-1:17], update_sum[16] & ~update_tie};

  // The quotient leaves the 24-bit range when its bits from 23 up differ
  assign update_clamped = !(update_quotient[UPDATE_WIDTH-17:23] == '0 || update_quotient[UPDATE_WIDTH-17:23] == '1);

  always_comb begin
    if (!update_clamped) begin
      update_next = update_quotient[23:0];
    end else if (update_quotient[UPDATE_WIDTH-17]) begin
      update_next = LFWD_MIN;
    end else begin
      update_next = LFWD_MAX;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_product) begin
      x_out <= update_next;
    end
  end

  // Saturation pulse of a valid update
  always_ff @(posedge clk) begin
    if (rst) begin
      update_saturated_out <= 1'b0;
    end else begin
      update_saturated_out <= valid_product & update_clamped;
    end
  end

  assign valid_out = valid_update;

endmodule
