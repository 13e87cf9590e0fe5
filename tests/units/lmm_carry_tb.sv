// ---------------------------------------------------------------------------
// lmm_carry_tb.sv: unit bench of the carry delay line
// ---------------------------------------------------------------------------

// Two lines, of one stage and of several, take the same input.
module lmm_carry_tb;

  localparam int WIDTH        = 37;
  localparam int DEPTH_SHORT  = 1;
  localparam int DEPTH_LONG   = 5;
  localparam int RANDOM_COUNT = 5000;

  // Clock and units
  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             valid_in = 1'b0;
  logic [WIDTH-1:0] data_in = '0;
  logic             valid_out [2];
  logic [WIDTH-1:0] data_out [2];

  always #5 clk = ~clk;

  lmm_carry #(.WIDTH(WIDTH), .DEPTH(DEPTH_SHORT)) dut_short (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid_in),
    .data_in   (data_in),
    .valid_out (valid_out[0]),
    .data_out  (data_out[0])
  );

  lmm_carry #(.WIDTH(WIDTH), .DEPTH(DEPTH_LONG)) dut_long (
    .clk       (clk),
    .rst       (rst),
    .valid_in  (valid_in),
    .data_in   (data_in),
    .valid_out (valid_out[1]),
    .data_out  (data_out[1])
  );

  // Counters
  int checks = 0;
  int errors = 0;

  // Reference: the line of each depth, one entry a cycle, valid beside data.
  // An entry that enters as a bubble leaves the data of the last valid one.
  localparam int DEPTH [2] = '{DEPTH_SHORT, DEPTH_LONG};

  logic             model_valid [2][DEPTH_LONG];
  logic [WIDTH-1:0] model_data [2][DEPTH_LONG];
  logic             model_known [2][DEPTH_LONG];

  task automatic check_outputs();
    int last;
    for (int line = 0; line < 2; line++) begin
      last = DEPTH[line] - 1;
      if (valid_out[line] !== model_valid[line][last]) begin
        errors = errors + 1;
        $display("lmm_carry_tb: line %0d valid_out %b, expected %b at %0t", line, valid_out[line],
                 model_valid[line][last], $time);
      end
      if (model_known[line][last]) begin
        checks = checks + 1;
        if (data_out[line] !== model_data[line][last]) begin
          errors = errors + 1;
          if (errors < 10) begin
            $display("lmm_carry_tb: line %0d data %h, expected %h at %0t", line, data_out[line],
                     model_data[line][last], $time);
          end
        end
      end
    end
  endtask

  // One cycle: step the model over the last edge, check, drive the next
  // inputs. A reset clears the valid bits, and each stage still loads on
  // that edge if the stage before it was valid.
  task automatic cycle(input logic valid, input logic [WIDTH-1:0] data, input logic reset);
    @(negedge clk);
    for (int line = 0; line < 2; line++) begin
      for (int stage = DEPTH[line] - 1; stage >= 0; stage--) begin
        if (stage == 0 ? valid_in : model_valid[line][stage-1]) begin
          model_data[line][stage]  = stage == 0 ? data_in : model_data[line][stage-1];
          model_known[line][stage] = stage == 0 ? 1'b1 : model_known[line][stage-1];
        end
        if (rst) begin
          model_valid[line][stage] = 1'b0;
        end else begin
          model_valid[line][stage] = stage == 0 ? valid_in : model_valid[line][stage-1];
        end
      end
    end
    check_outputs();
    rst      = reset;
    valid_in = valid;
    data_in  = data;
  endtask

  function automatic logic [WIDTH-1:0] random_data();
    return WIDTH'({$urandom, $urandom});
  endfunction

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int line = 0; line < 2; line++) begin
      for (int stage = 0; stage < DEPTH_LONG; stage++) begin
        model_valid[line][stage] = 1'b0;
        model_known[line][stage] = 1'b0;
      end
    end

    // Reset with valid inputs held
    for (int i = 0; i < 8; i++) begin
      cycle(1'b1, random_data(), 1'b1);
    end

    // Back to back, then single entries between bubbles
    for (int i = 0; i < 20; i++) begin
      cycle(1'b1, random_data(), 1'b0);
    end
    for (int i = 0; i < 40; i++) begin
      cycle(i % 4 == 0, random_data(), 1'b0);
    end

    // Mid-stream reset
    for (int i = 0; i < 3; i++) begin
      cycle(1'b1, random_data(), 1'b0);
    end
    cycle(1'b1, random_data(), 1'b1);

    // Random entries, random bubbles
    for (int i = 0; i < RANDOM_COUNT; i++) begin
      cycle($urandom % 3 != 0, random_data(), 1'b0);
    end

    // Drain
    for (int i = 0; i < DEPTH_LONG + 2; i++) begin
      cycle(1'b0, random_data(), 1'b0);
    end

    $display("lmm_carry_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lmm_carry_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
