// ---------------------------------------------------------------------------
// lmm_dwu_tb.sv: unit bench of the drift-weight unit
// ---------------------------------------------------------------------------

// The reference builds the table T[m] from g itself (specification,
// section 3.4), so the generated table is checked along with the unit. The
// saturation pulse of N1 must follow each valid argument that clamps by one
// cycle, at the edge that registers the argument, and no other.
module lmm_dwu_tb;

  import lmm_pkg::*;
  import lmm_unit_ref_pkg::*;

  localparam int LATENCY      = 4;
  localparam int RANDOM_COUNT = 20000;

  // Clock and unit
  logic     clk = 1'b0;
  logic     rst = 1'b1;
  logic     valid_in = 1'b0;
  lfwd_t    x_in = '0;
  accrual_t t_in = '0;
  logic     valid_out;
  weight_t  w_out;
  logic     saturated_out;

  always #5 clk = ~clk;

  lmm_dwu dut (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid_in),
    .x_in      (x_in),
    .t_in      (t_in),
    .valid_out     (valid_out),
    .w_out         (w_out),
    .saturated_out (saturated_out)
  );

  // Reference table: T[m] = min(rne(g(-16 + m / 16) * 2^17), 2^17 - 1)
  longint table_value [513];

  function automatic longint table_entry(input int m);
    real    argument;
    real    scaled;
    real    whole;
    longint rounded;
    argument = -16.0 + m / 16.0;
    scaled   = $exp(argument) / (1.0 + $exp(argument)) * 131072.0;
    whole    = $floor(scaled);
    rounded  = longint'(whole);
    if (scaled - whole > 0.5 || (scaled - whole == 0.5 && rounded[0])) begin
      rounded = rounded + 1;
    end
    if (rounded > 131071) begin
      rounded = 131071;
    end
    return rounded;
  endfunction

  // Counters
  int checks          = 0;
  int errors          = 0;
  int ties            = 0;
  int saturated_high  = 0;
  int saturated_low   = 0;
  int segment_first   = 0;
  int segment_last    = 0;
  int pulses          = 0;
  logic pulse_expected = 1'b0;

  // N1 and N2, transcribed
  function automatic longint reference_weight(input longint x, input longint t);
    longint sum;
    longint y;
    longint u;
    int     segment;
    longint fraction;
    longint slope;
    longint interpolated;
    sum          = x + t * 128;
    y            = sat(sum, 24);
    u            = y + (64'sd1 <<< 23);
    segment      = int'(u >>> 15);
    fraction     = u & 32767;
    slope        = table_value[segment + 1] - table_value[segment];
    interpolated = table_value[segment] * 32768 + slope * fraction;
    saturated_high = saturated_high + (saturation_side(sum, 24) > 0 ? 1 : 0);
    saturated_low  = saturated_low + (saturation_side(sum, 24) < 0 ? 1 : 0);
    ties           = ties + (is_tie(interpolated, 15) ? 1 : 0);
    segment_first  = segment_first + (segment == 0 ? 1 : 0);
    segment_last   = segment_last + (segment == 511 ? 1 : 0);
    return rne(interpolated, 15);
  endfunction

  // Scoreboard: expected weights in order, valid bits by latency.
  // The output holds while valid is 0, except at a reset edge, where the
  // data registers still load behind the valid bits that the reset clears.
  longint expected_queue [$];
  logic   expected_valid [LATENCY];
  logic   output_seen = 1'b0;
  weight_t output_held;

  task automatic check_outputs();
    longint expected;
    if (saturated_out !== pulse_expected) begin
      errors = errors + 1;
      $display("lmm_dwu_tb: saturated_out %b, expected %b at %0t", saturated_out, pulse_expected, $time);
    end
    pulses = pulses + (saturated_out === 1'b1 ? 1 : 0);
    if (valid_out !== expected_valid[LATENCY-1]) begin
      errors = errors + 1;
      $display("lmm_dwu_tb: valid_out %b, expected %b at %0t", valid_out, expected_valid[LATENCY-1], $time);
    end else if (valid_out) begin
      expected = expected_queue.pop_front();
      checks   = checks + 1;
      if (longint'(w_out) !== expected) begin
        errors = errors + 1;
        if (errors < 10) begin
          $display("lmm_dwu_tb: w %0d, expected %0d at %0t", w_out, expected, $time);
        end
      end
      output_seen = 1'b1;
      output_held = w_out;
    end else if (output_seen && w_out !== output_held) begin
      errors = errors + 1;
      $display("lmm_dwu_tb: w changed without valid at %0t", $time);
    end
  endtask

  // One cycle: check the last edge, then drive the next inputs
  task automatic cycle(input logic valid, input longint x, input longint t, input logic reset);
    @(negedge clk);
    check_outputs();
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage-1];
    end
    rst      = reset;
    valid_in = valid;
    x_in     = lfwd_t'(x);
    t_in     = accrual_t'(t);
    pulse_expected = !reset && valid && saturation_side(x + t * 128, 24) != 0;
    if (reset) begin
      output_seen = 1'b0;
      expected_queue.delete();
      for (int stage = 0; stage < LATENCY; stage++) begin
        expected_valid[stage] = 1'b0;
      end
    end else begin
      expected_valid[0] = valid;
      if (valid) begin
        expected_queue.push_back(reference_weight(x, t));
      end
    end
  endtask

  // Inputs that put y exactly on segment j, fraction f
  task automatic drive_argument(input int segment, input int fraction);
    int     position;
    longint y;
    longint t;
    position = segment * 32768 + fraction - 8388608;
    y        = longint'(position);
    t = random_signed(16);
    if (saturation_side(y - t * 128, 24) != 0) begin
      t = 0;
    end
    cycle(1'b1, y - t * 128, t, 1'b0);
  endtask

  initial begin
    int     seed;
    longint slope;
    int     zeros;
    int     odd;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int m = 0; m <= 512; m++) begin
      table_value[m] = table_entry(m);
    end
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end

    // Reset with valid inputs held
    for (int i = 0; i < 6; i++) begin
      cycle(1'b1, random_signed(24), random_signed(16), 1'b1);
    end

    // N1 saturation bounds and the table ends
    cycle(1'b1, 64'sd8388607, 64'sd32767, 1'b0);
    cycle(1'b1, -64'sd8388608, -64'sd32768, 1'b0);
    cycle(1'b1, 64'sd8388607, 64'sd1, 1'b0);
    cycle(1'b1, -64'sd8388608, -64'sd1, 1'b0);
    cycle(1'b1, 64'sd8388607, 64'sd0, 1'b0);
    cycle(1'b1, -64'sd8388608, 64'sd0, 1'b0);
    cycle(1'b1, 64'sd8388607, -64'sd32768, 1'b0);
    cycle(1'b1, -64'sd8388608, 64'sd32767, 1'b0);
    cycle(1'b1, 64'sd0, 64'sd0, 1'b0);
    cycle(1'b1, 64'sd4194304 - 64'sd128, 64'sd32767, 1'b0);
    cycle(1'b1, 64'sd4194304, 64'sd32767, 1'b0);

    // N2 ties: D[j] = odd * 2^zeros, f = odd * 2^(14 - zeros)
    for (int segment = 0; segment < 512; segment++) begin
      slope = table_value[segment + 1] - table_value[segment];
      zeros = 0;
      while (slope != 0 && slope[zeros] == 1'b0) begin
        zeros = zeros + 1;
      end
      if (slope != 0 && zeros <= 14) begin
        odd = 2 * int'($urandom_range((1 << zeros) - 1, 0)) + 1;
        drive_argument(segment, (1 << (14 - zeros)) * odd);
      end
    end

    // Every segment at both ends and the middle
    for (int segment = 0; segment < 512; segment++) begin
      drive_argument(segment, 0);
      drive_argument(segment, 32767);
      drive_argument(segment, 16384);
    end

    // Mid-stream reset
    for (int i = 0; i < 3; i++) begin
      cycle(1'b1, random_signed(24), random_signed(16), 1'b0);
    end
    cycle(1'b1, random_signed(24), random_signed(16), 1'b1);

    // Random arguments, random bubbles
    for (int i = 0; i < RANDOM_COUNT; i++) begin
      cycle($urandom % 4 != 0, random_signed(24), random_signed(16), 1'b0);
    end

    // Drain
    for (int i = 0; i < LATENCY + 2; i++) begin
      cycle(1'b0, 0, 0, 1'b0);
    end

    $display("lmm_dwu_tb: %0d checks, %0d errors, %0d ties, %0d/%0d saturated high/low, %0d/%0d first/last segment, %0d saturation pulses",
             checks, errors, ties, saturated_high, saturated_low, segment_first, segment_last, pulses);
    if (ties == 0 || saturated_high == 0 || saturated_low == 0 || segment_first == 0 || segment_last == 0 || pulses == 0) begin
      errors = errors + 1;
      $display("lmm_dwu_tb: a corner was not reached");
    end
    if (errors == 0 && expected_queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lmm_dwu_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
