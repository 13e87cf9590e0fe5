// ---------------------------------------------------------------------------
// lmm_drift_tb.sv: unit bench of the factor multipliers and accumulators
// ---------------------------------------------------------------------------

module lmm_drift_tb;

  import lmm_pkg::*;
  import lmm_unit_ref_pkg::*;

  localparam int LATENCY    = 3;
  localparam int TURN_COUNT = 800;

  // Clock and unit
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         valid_in = 1'b0;
  logic         first_in = 1'b0;
  weight_t      w_in = '0;
  loading_vec_t l_in = '0;
  logic         valid_out;
  accum_vec_t   acc_out;

  always #5 clk = ~clk;

  lmm_drift dut (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid_in),
    .first_in  (first_in),
    .w_in      (w_in),
    .l_in      (l_in),
    .valid_out (valid_out),
    .acc_out   (acc_out)
  );

  // Counters
  int checks  = 0;
  int errors  = 0;
  int extreme = 0;

  // N3, transcribed: A_k = A_k + w * l_k, cleared before the first forward
  longint accumulator [NUM_FACTORS];

  // Scoreboard: expected sums in order, valid bits by latency.
  // The output holds while valid is 0, except at a reset edge.
  typedef longint sum_vec_t [NUM_FACTORS];

  sum_vec_t   expected_queue [$];
  logic       expected_valid [LATENCY];
  logic       output_seen = 1'b0;
  accum_vec_t output_held;

  task automatic check_outputs();
    sum_vec_t expected;
    if (valid_out !== expected_valid[LATENCY-1]) begin
      errors = errors + 1;
      $display("lmm_drift_tb: valid_out %b, expected %b at %0t", valid_out, expected_valid[LATENCY-1], $time);
    end else if (valid_out) begin
      expected = expected_queue[0];
      expected_queue.delete(0);
      checks   = checks + 1;
      for (int k = 0; k < NUM_FACTORS; k++) begin
        if (longint'(acc_out[k]) !== expected[k]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("lmm_drift_tb: A[%0d] %0d, expected %0d at %0t", k, acc_out[k], expected[k], $time);
          end
        end
      end
      output_seen = 1'b1;
      output_held = acc_out;
    end else if (output_seen && acc_out !== output_held) begin
      errors = errors + 1;
      $display("lmm_drift_tb: A changed without valid at %0t", $time);
    end
  endtask

  // One cycle: check the last edge, then drive the next inputs
  task automatic cycle(input logic valid, input logic first, input longint weight, input longint loading [NUM_FACTORS],
                       input logic reset);
    sum_vec_t expected;
    @(negedge clk);
    check_outputs();
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage-1];
    end
    rst      = reset;
    valid_in = valid;
    first_in = first;
    w_in     = weight_t'(weight);
    for (int k = 0; k < NUM_FACTORS; k++) begin
      l_in[k] = loading_t'(loading[k]);
    end
    if (reset) begin
      output_seen = 1'b0;
      expected_queue.delete();
      for (int stage = 0; stage < LATENCY; stage++) begin
        expected_valid[stage] = 1'b0;
      end
    end else begin
      expected_valid[0] = valid;
      if (valid) begin
        for (int k = 0; k < NUM_FACTORS; k++) begin
          accumulator[k] = (first ? 64'sd0 : accumulator[k]) + weight * loading[k];
          expected[k]    = accumulator[k];
        end
        expected_queue.push_back(expected);
      end
    end
  endtask

  // Weight in the drift-weight range, with its ends now and then
  function automatic longint random_weight();
    case ($urandom % 8)
      0: return 64'sd0;
      1: return 64'sd131071;
      2: return -64'sd131072;
      3: return random_signed(18);
      default: return longint'($urandom_range(131071, 0));
    endcase
  endfunction

  function automatic longint random_loading();
    case ($urandom % 8)
      0: return 64'sd131071;
      1: return -64'sd131072;
      2: return 64'sd0;
      default: return random_signed(18);
    endcase
  endfunction

  // One turn of a path step: forwards with random bubbles between them
  task automatic turn(input int length, input int bubble_percent);
    longint loading [NUM_FACTORS];
    int     forward;
    forward = 0;
    while (forward < length) begin
      if (int'($urandom % 100) < bubble_percent) begin
        cycle(1'b0, $urandom % 2 == 1, random_weight(), loading, 1'b0);
      end else begin
        for (int k = 0; k < NUM_FACTORS; k++) begin
          loading[k] = random_loading();
        end
        cycle(1'b1, forward == 0, random_weight(), loading, 1'b0);
        forward = forward + 1;
      end
    end
  endtask

  // Forty products of the largest magnitude, one sign per factor
  task automatic extreme_turn();
    longint loading [NUM_FACTORS];
    for (int k = 0; k < NUM_FACTORS; k++) begin
      loading[k] = k % 2 == 0 ? -64'sd131072 : 64'sd131071;
    end
    for (int forward = 0; forward < 40; forward++) begin
      cycle(1'b1, forward == 0, -64'sd131072, loading, 1'b0);
      extreme = extreme + 1;
    end
  endtask

  initial begin
    int     seed;
    longint loading [NUM_FACTORS];

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int stage = 0; stage < LATENCY; stage++) begin
      expected_valid[stage] = 1'b0;
    end
    for (int k = 0; k < NUM_FACTORS; k++) begin
      loading[k] = random_loading();
    end

    // Reset with valid inputs held
    for (int i = 0; i < 5; i++) begin
      cycle(1'b1, 1'b0, random_weight(), loading, 1'b1);
    end

    // Largest sums, then single-forward turns back to back
    extreme_turn();
    extreme_turn();
    for (int i = 0; i < 20; i++) begin
      turn(1, 0);
    end

    // Mid-turn reset, then a turn from a fresh clear
    turn(5, 0);
    cycle(1'b1, 1'b0, random_weight(), loading, 1'b1);
    turn(7, 30);

    // Random turns of 1 to 40 forwards, random bubbles
    for (int i = 0; i < TURN_COUNT; i++) begin
      turn(1 + int'($urandom % 40), int'($urandom % 3) * 20);
    end

    // Drain
    for (int i = 0; i < LATENCY + 2; i++) begin
      cycle(1'b0, 1'b0, 0, loading, 1'b0);
    end

    $display("lmm_drift_tb: %0d checks, %0d errors, %0d extreme products", checks, errors, extreme);
    if (errors == 0 && expected_queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lmm_drift_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
