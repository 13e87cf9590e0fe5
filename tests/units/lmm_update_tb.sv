// ---------------------------------------------------------------------------
// lmm_update_tb.sv: unit bench of the predictor and corrector updates
// ---------------------------------------------------------------------------

// Both variants of the unit take the same inputs. The predictor ignores C.
// The operand's saturation pulse (N4 or N9, any factor) must follow each
// valid input that clamps an operand by one cycle, and the update's (N5 or
// N10) must come with the clamped result, and no others.
module lmm_update_tb;

  import lmm_pkg::*;
  import lmm_unit_ref_pkg::*;

  localparam int LATENCY      = 4;
  localparam int RANDOM_COUNT = 12000;

  // Clock and units
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         valid_in = 1'b0;
  lfwd_t        x_in = '0;
  lfwd_t        h_in = '0;
  loading_vec_t l_in = '0;
  normal_vec_t  z_in = '0;
  accum_vec_t   a_in = '0;
  accum_vec_t   c_in = '0;
  logic         valid_out [2];
  lfwd_t        x_out [2];
  logic         operand_pulse [2];
  logic         update_pulse [2];

  always #5 clk = ~clk;

  lmm_update #(.CORRECTOR(1'b0)) dut_predictor (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid_in),
    .x_in      (x_in),
    .h_in      (h_in),
    .l_in      (l_in),
    .z_in      (z_in),
    .a_in      (a_in),
    .c_in      (c_in),
    .valid_out             (valid_out[0]),
    .x_out                 (x_out[0]),
    .operand_saturated_out (operand_pulse[0]),
    .update_saturated_out  (update_pulse[0])
  );

  lmm_update #(.CORRECTOR(1'b1)) dut_corrector (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid_in),
    .x_in      (x_in),
    .h_in      (h_in),
    .l_in      (l_in),
    .z_in      (z_in),
    .a_in      (a_in),
    .c_in      (c_in),
    .valid_out             (valid_out[1]),
    .x_out                 (x_out[1]),
    .operand_saturated_out (operand_pulse[1]),
    .update_saturated_out  (update_pulse[1])
  );

  // One set of inputs, as integers
  typedef struct {
    longint x;
    longint h;
    longint l [NUM_FACTORS];
    longint z [NUM_FACTORS];
    longint a [NUM_FACTORS];
    longint c [NUM_FACTORS];
  } inputs_t;

  // Counters by variant: operand and update ties, saturation high and low
  int checks              = 0;
  int errors              = 0;
  int operand_ties [2]    = '{0, 0};
  int operand_high [2]    = '{0, 0};
  int operand_low [2]     = '{0, 0};
  int update_ties [2]     = '{0, 0};
  int update_high [2]     = '{0, 0};
  int update_low [2]      = '{0, 0};
  int operand_pulses [2]  = '{0, 0};
  int update_pulses [2]   = '{0, 0};

  // N4 and N9, transcribed
  function automatic longint reference_operand(input int variant, input inputs_t in, input int k);
    longint sum;
    longint rounded;
    int     shift;
    if (variant == 0) begin
      sum   = in.a[k] + in.z[k] * (64'sd1 <<< 22);
      shift = 16;
    end else begin
      sum   = in.a[k] + in.c[k] + in.z[k] * (64'sd1 <<< 23);
      shift = 17;
    end
    rounded = rne(sum, shift);
    operand_ties[variant] = operand_ties[variant] + (is_tie(sum, shift) ? 1 : 0);
    operand_high[variant] = operand_high[variant] + (saturation_side(rounded, 24) > 0 ? 1 : 0);
    operand_low[variant]  = operand_low[variant] + (saturation_side(rounded, 24) < 0 ? 1 : 0);
    return sat(rounded, 24);
  endfunction

  // N5 and N10, transcribed
  function automatic longint reference_update(input int variant, input inputs_t in);
    longint sum;
    longint rounded;
    sum = in.x * 65536 - in.h * 65536;
    for (int k = 0; k < NUM_FACTORS; k++) begin
      sum = sum + in.l[k] * reference_operand(variant, in, k);
    end
    rounded = rne(sum, 16);
    update_ties[variant] = update_ties[variant] + (is_tie(sum, 16) ? 1 : 0);
    update_high[variant] = update_high[variant] + (saturation_side(rounded, 24) > 0 ? 1 : 0);
    update_low[variant]  = update_low[variant] + (saturation_side(rounded, 24) < 0 ? 1 : 0);
    return sat(rounded, 24);
  endfunction

  // Whether N4 or N9 clamps in any factor, and whether N5 or N10 clamps.
  // Transcribed again, without the corner counters.
  function automatic bit operand_clamps(input int variant, input inputs_t in);
    bit clamps;
    clamps = 1'b0;
    for (int k = 0; k < NUM_FACTORS; k++) begin
      if (variant == 0) begin
        clamps = clamps | (saturation_side(rne(in.a[k] + in.z[k] * (64'sd1 <<< 22), 16), 24) != 0);
      end else begin
        clamps = clamps | (saturation_side(rne(in.a[k] + in.c[k] + in.z[k] * (64'sd1 <<< 23), 17), 24) != 0);
      end
    end
    return clamps;
  endfunction

  function automatic bit update_clamps(input int variant, input inputs_t in);
    longint sum;
    longint operand;
    sum = in.x * 65536 - in.h * 65536;
    for (int k = 0; k < NUM_FACTORS; k++) begin
      if (variant == 0) begin
        operand = sat(rne(in.a[k] + in.z[k] * (64'sd1 <<< 22), 16), 24);
      end else begin
        operand = sat(rne(in.a[k] + in.c[k] + in.z[k] * (64'sd1 <<< 23), 17), 24);
      end
      sum = sum + in.l[k] * operand;
    end
    return saturation_side(rne(sum, 16), 24) != 0;
  endfunction

  // Scoreboard: expected results in order, valid bits by latency.
  // The output holds while valid is 0, except at a reset edge.
  longint expected_queue [2][$];
  bit     update_queue [2][$];
  logic   operand_expected [2] = '{1'b0, 1'b0};
  logic   expected_valid [LATENCY];
  logic   output_seen [2] = '{1'b0, 1'b0};
  lfwd_t  output_held [2];

  task automatic check_outputs();
    longint expected;
    bit     pulse;
    for (int variant = 0; variant < 2; variant++) begin
      if (operand_pulse[variant] !== operand_expected[variant]) begin
        errors = errors + 1;
        $display("lmm_update_tb: variant %0d operand pulse %b, expected %b at %0t", variant, operand_pulse[variant],
                 operand_expected[variant], $time);
      end
      operand_pulses[variant] = operand_pulses[variant] + (operand_pulse[variant] === 1'b1 ? 1 : 0);
      pulse = (valid_out[variant] === 1'b1 && update_queue[variant].size() > 0) ? update_queue[variant][0] : 1'b0;
      if (update_pulse[variant] !== pulse) begin
        errors = errors + 1;
        $display("lmm_update_tb: variant %0d update pulse %b, expected %b at %0t", variant, update_pulse[variant], pulse, $time);
      end
      update_pulses[variant] = update_pulses[variant] + (update_pulse[variant] === 1'b1 ? 1 : 0);
      if (valid_out[variant] !== expected_valid[LATENCY-1]) begin
        errors = errors + 1;
        $display("lmm_update_tb: variant %0d valid_out %b, expected %b at %0t", variant, valid_out[variant],
                 expected_valid[LATENCY-1], $time);
      end else if (valid_out[variant]) begin
        expected = expected_queue[variant][0];
        expected_queue[variant].delete(0);
        update_queue[variant].delete(0);
        checks   = checks + 1;
        if (longint'(x_out[variant]) !== expected) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("lmm_update_tb: variant %0d x %0d, expected %0d at %0t", variant, x_out[variant], expected, $time);
          end
        end
        output_seen[variant] = 1'b1;
        output_held[variant] = x_out[variant];
      end else if (output_seen[variant] && x_out[variant] !== output_held[variant]) begin
        errors = errors + 1;
        $display("lmm_update_tb: variant %0d x changed without valid at %0t", variant, $time);
      end
    end
  endtask

  // One cycle: check the last edge, then drive the next inputs
  task automatic cycle(input logic valid, input inputs_t in, input logic reset);
    @(negedge clk);
    check_outputs();
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage-1];
    end
    rst      = reset;
    valid_in = valid;
    x_in     = lfwd_t'(in.x);
    h_in     = lfwd_t'(in.h);
    for (int k = 0; k < NUM_FACTORS; k++) begin
      l_in[k] = loading_t'(in.l[k]);
      z_in[k] = normal_t'(in.z[k]);
      a_in[k] = accum_t'(in.a[k]);
      c_in[k] = accum_t'(in.c[k]);
    end
    for (int variant = 0; variant < 2; variant++) begin
      operand_expected[variant] = !reset && valid && operand_clamps(variant, in);
    end
    if (reset) begin
      for (int variant = 0; variant < 2; variant++) begin
        output_seen[variant] = 1'b0;
        expected_queue[variant].delete();
        update_queue[variant].delete();
      end
      for (int stage = 0; stage < LATENCY; stage++) begin
        expected_valid[stage] = 1'b0;
      end
    end else begin
      expected_valid[0] = valid;
      if (valid) begin
        for (int variant = 0; variant < 2; variant++) begin
          expected_queue[variant].push_back(reference_update(variant, in));
          update_queue[variant].push_back(update_clamps(variant, in));
        end
      end
    end
  endtask

  // Random inputs: sums of every magnitude up to the full 48 bits
  function automatic inputs_t random_inputs();
    inputs_t in;
    in.x = random_signed(24);
    in.h = random_signed($urandom % 2 == 1 ? 24 : 12);
    for (int k = 0; k < NUM_FACTORS; k++) begin
      in.l[k] = random_signed(18);
      in.z[k] = random_signed(16);
      in.a[k] = random_signed(16 + int'($urandom_range(32, 0)));
      in.c[k] = random_signed(16 + int'($urandom_range(32, 0)));
    end
    return in;
  endfunction

  // N4 and N9 ties: A[15:0] = 2^15 and (A + C)[16:0] = 2^16
  function automatic inputs_t operand_tie_inputs();
    inputs_t in;
    in = random_inputs();
    for (int k = 0; k < NUM_FACTORS; k++) begin
      in.a[k] = random_signed(int'($urandom_range(32, 4))) * 65536 + 32768;
      in.c[k] = random_signed(int'($urandom_range(30, 4))) * 131072 + 65536 - (in.a[k] & 131071);
    end
    return in;
  endfunction

  // N5 or N10 tie: exact operands, the first one completes the low bits to 2^15
  function automatic inputs_t update_tie_inputs(input int variant);
    inputs_t in;
    longint  low_bits;
    longint  operand;
    in = random_inputs();
    in.l[0] = 1;
    in.z[0] = 0;
    low_bits = 32768;
    for (int k = 1; k < NUM_FACTORS; k++) begin
      operand  = random_signed(22);
      in.z[k]  = 0;
      in.a[k]  = operand * 65536;
      in.c[k]  = operand * 131072 - in.a[k];
      low_bits = low_bits - in.l[k] * operand;
    end
    operand = random_signed(8) * 65536 + (low_bits & 65535);
    if (variant == 0) begin
      in.a[0] = operand * 65536;
      in.c[0] = random_signed(40);
    end else begin
      in.a[0] = random_signed(40);
      in.c[0] = operand * 131072 - in.a[0];
    end
    return in;
  endfunction

  // N5 and N10 saturation: x - h at an end, products of the same sign
  function automatic inputs_t update_saturation_inputs(input bit high);
    inputs_t in;
    in   = random_inputs();
    in.x = high ? 64'sd8388607 : -64'sd8388608;
    in.h = high ? -64'sd8388608 : 64'sd8388607;
    for (int k = 0; k < NUM_FACTORS; k++) begin
      in.l[k] = high ? 64'sd131071 : -64'sd131072;
      in.a[k] = 64'sd1 <<< 38;
      in.c[k] = 64'sd1 <<< 38;
    end
    return in;
  endfunction

  // Operand saturation at both bounds
  function automatic inputs_t operand_saturation_inputs(input bit high);
    inputs_t in;
    in = random_inputs();
    for (int k = 0; k < NUM_FACTORS; k++) begin
      in.z[k] = high ? 64'sd32767 : -64'sd32768;
      in.a[k] = high ? (64'sd1 <<< 47) - 1 : -(64'sd1 <<< 47);
      in.c[k] = in.a[k];
    end
    return in;
  endfunction

  initial begin
    int      seed;
    inputs_t in;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end

    // Reset with valid inputs held
    for (int i = 0; i < 5; i++) begin
      cycle(1'b1, random_inputs(), 1'b1);
    end

    // Saturation at both bounds
    for (int i = 0; i < 20; i++) begin
      cycle(1'b1, operand_saturation_inputs(i % 2 == 0), 1'b0);
      cycle(1'b1, update_saturation_inputs(i % 2 == 0), 1'b0);
    end

    // Ties, back to back and with bubbles
    for (int i = 0; i < 400; i++) begin
      cycle(1'b1, operand_tie_inputs(), 1'b0);
      cycle(1'b1, update_tie_inputs(0), 1'b0);
      cycle(i % 3 != 0, update_tie_inputs(1), 1'b0);
    end

    // Mid-stream reset
    for (int i = 0; i < 3; i++) begin
      cycle(1'b1, random_inputs(), 1'b0);
    end
    cycle(1'b1, random_inputs(), 1'b1);

    // Random inputs, random bubbles
    for (int i = 0; i < RANDOM_COUNT; i++) begin
      cycle($urandom % 4 != 0, random_inputs(), 1'b0);
    end

    // Drain
    in = random_inputs();
    for (int i = 0; i < LATENCY + 2; i++) begin
      cycle(1'b0, in, 1'b0);
    end

    for (int variant = 0; variant < 2; variant++) begin
      $display("lmm_update_tb: variant %0d: operand %0d ties, %0d/%0d saturated, %0d pulses; update %0d ties, %0d/%0d saturated, %0d pulses",
               variant, operand_ties[variant], operand_high[variant], operand_low[variant], operand_pulses[variant],
               update_ties[variant], update_high[variant], update_low[variant], update_pulses[variant]);
      if (operand_ties[variant] == 0 || operand_high[variant] == 0 || operand_low[variant] == 0 ||
          update_ties[variant] == 0 || update_high[variant] == 0 || update_low[variant] == 0 ||
          operand_pulses[variant] == 0 || update_pulses[variant] == 0) begin
        errors = errors + 1;
        $display("lmm_update_tb: variant %0d: a corner was not reached", variant);
      end
    end
    $display("lmm_update_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && expected_queue[0].size() == 0 && expected_queue[1].size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lmm_update_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
