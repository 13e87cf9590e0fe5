// ---------------------------------------------------------------------------
// lmm_dwu.sv: drift weight by table and interpolation
// ---------------------------------------------------------------------------
// The argument's saturation (N1 in the predictor, N6 in the corrector) also
// gives saturated_out: a one-cycle pulse, registered at the edge that
// registers the clamped argument, for the SAT_POINTS register.

module lmm_dwu
  import lmm_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  logic     valid_in,
  input  lfwd_t    x_in,
  input  accrual_t t_in,
  output logic     valid_out,
  output weight_t  w_out,
  output logic     saturated_out
);

  localparam lfwd_t       ARGUMENT_MAX = lfwd_t'(24'h7fffff);
  localparam lfwd_t       ARGUMENT_MIN = lfwd_t'(24'h800000);
  localparam logic [32:0] WEIGHT_HALF  = 33'h4000;

  // Stage valid bits
  logic valid_argument;
  logic valid_segment;
  logic valid_slope;
  logic valid_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_argument <= 1'b0;
      valid_segment  <= 1'b0;
      valid_slope    <= 1'b0;
      valid_weight   <= 1'b0;
    end else begin
      valid_argument <= valid_in;
      valid_segment  <= valid_argument;
      valid_slope    <= valid_segment;
      valid_weight   <= valid_slope;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage a: N1, y = sat_24(x + t * 2^7)
  // ---------------------------------------------------------------------------

  logic signed [22:0] accrual_scaled;
  logic signed [24:0] argument_sum;
  lfwd_t              argument_next;
  lfwd_t              argument;
  logic               argument_clamped;

  assign accrual_scaled = {t_in, 7'b0};
  assign argument_sum   = 25'(x_in) + 25'(accrual_scaled);

  // The sum leaves the 24-bit range when its two top bits differ
  assign argument_clamped = argument_sum[24] != argument_sum[23];

  always_comb begin
    if (!argument_clamped) begin
      argument_next = argument_sum[23:0];
    end else if (argument_sum[24]) begin
      argument_next = ARGUMENT_MIN;
    end else begin
      argument_next = ARGUMENT_MAX;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_in) begin
      argument <= argument_next;
    end
  end

  // Saturation pulse of a valid argument
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated_out <= 1'b0;
    end else begin
      saturated_out <= valid_in & argument_clamped;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage b: table lookup
  // ---------------------------------------------------------------------------

  // u = y + 2^23 inverts the sign bit: segment u[23:15], fraction u[14:0]
  logic [8:0]  segment_index;
  logic [16:0] segment_base_next;
  logic [11:0] segment_slope_next;
  logic [16:0] segment_base;
  logic [11:0] segment_slope;
  logic [14:0] fraction;

  assign segment_index = {~argument[23], argument[22:15]};

  lmm_dwu_table u_table (
    .segment (segment_index),
    .base    (segment_base_next),
    .slope   (segment_slope_next)
  );

  always_ff @(posedge clk) begin
    if (valid_argument) begin
      segment_base  <= segment_base_next;
      segment_slope <= segment_slope_next;
      fraction      <= argument[14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage c: slope * fraction
  // ---------------------------------------------------------------------------

  logic [16:0] interpolation_base;
  logic [26:0] interpolation_step;

  always_ff @(posedge clk) begin
    if (valid_segment) begin
      interpolation_base <= segment_base;
      interpolation_step <= 27'(segment_slope) * 27'(fraction);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage d: N2, w = rne(T[j] * 2^15 + D[j] * f, 15)
  // ---------------------------------------------------------------------------

  // Half an LSB goes into the add. A tie leaves the low 15 bits at zero
  // and rounds up by one, so clearing bit 0 of the quotient gives the even one.
  // The quotient is at most T[j + 1] < 2^17 and needs no saturation.
  logic [32:0] weight_sum;
  logic        weight_tie;
  weight_t     weight_next;

  assign weight_sum  = {1'b0, interpolation_base, 15'b0} + 33'(interpolation_step) + WEIGHT_HALF;
  assign weight_tie  = weight_sum[14:0] == 15'b0;
  assign weight_next = {weight_sum[32:16], weight_sum[15] & ~weight_tie};

  always_ff @(posedge clk) begin
    if (valid_slope) begin
      w_out <= weight_next;
    end
  end

  assign valid_out = valid_weight;

endmodule
