// ---------------------------------------------------------------------------
// lmm_apb_tb.sv: unit testbench of the APB side and resets
// ---------------------------------------------------------------------------

// Drives lmm_reset, lmm_apb and lmm_regs as the top connects them. The
// scheduler's state, the loading memory and the initial curve are modelled
// here. Every access is checked against a shadow of the register file, and
// every effect at the register file's outputs is counted, so an effect that
// no access explains fails the run. Both clocks run free with a phase set by
// +seed, and the start state is random when the simulator randomizes it.
module lmm_apb_tb;
  import lmm_pkg::*;

  // ===========================================================================
  // Clocks and pins
  // ===========================================================================

  // lmm_stepper's sizes, the register file's defaults
  localparam int MAX_FORWARDS  = 40;
  localparam int ROW_COUNT     = 1024;

  localparam int PCLK_PERIOD   = 4000;
  localparam int PCLK_HALF     = 2000;
  localparam int CLK_HALF      = 535;
  localparam int RESET_LENGTH  = 8 * PCLK_PERIOD;
  localparam longint WATCHDOG_PS = 2_000_000_000;

  // Byte addresses
  localparam logic [11:0] INFO       = 12'h000;
  localparam logic [11:0] CTRL       = 12'h004;
  localparam logic [11:0] STATUS     = 12'h008;
  localparam logic [11:0] NUM_FWD    = 12'h00C;
  localparam logic [11:0] NUM_STEPS  = 12'h010;
  localparam logic [11:0] PATH_COUNT = 12'h014;
  localparam logic [11:0] PATHS_DONE = 12'h018;
  localparam logic [11:0] CYCLES     = 12'h01C;
  localparam logic [11:0] STALLS     = 12'h020;
  localparam logic [11:0] LD_INDEX   = 12'h024;
  localparam logic [11:0] LD_CMD     = 12'h028;
  localparam logic [11:0] LD_DATA0   = 12'h030;
  localparam logic [11:0] SAT_POINTS = 12'h040;
  localparam logic [11:0] X0_BASE    = 12'h100;

  // REVISION 0x12 in [31:24]
  localparam logic [31:0] INFO_EXPECTED = {4'd1, 4'd2, 8'd40, 8'd32, 4'd0, 4'(NUM_FACTORS)};

  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic apb_presetn = 1'b0;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  int unsigned seed        = 1;
  int          clk_offset  = 0;
  int          failures    = 0;
  int          transfers   = 0;
  int          served_min  = 1000;
  int          served_max  = 0;
  int          trial_served  = 0;
  int          trial_refused = 0;
  int          trial_aborted = 0;
  int          trial_applied = 0;
  logic        checks_on   = 1'b0;
  logic        defined_on  = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_offset = 5 * $urandom_range(0, 2 * CLK_HALF / 5 - 1) + 1;
  end

  // Rising edges of clk lie at 1 ps modulo 5 ps and those of apb_pclk at
  // 0 ps, so no edge of one clock meets an edge of the other, and the
  // bench's own changes on apb_pclk edges never race the core clock.
  always #(PCLK_HALF) apb_pclk = !apb_pclk;

  initial begin
    #(clk_offset);
    forever #(CLK_HALF) clk = !clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic core_rst;
  logic core_handshake_rst;
  logic apb_rst;
  logic apb_core_rst;
  logic apb_handshake_rst;

  logic         req_toggle;
  logic [11:2]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic         ack_error;

  logic         cmd_run;
  logic         cmd_pause;
  logic         cmd_clear;
  logic         sat_pause;
  logic [5:0]   num_fwd;
  logic [5:0]   num_steps;
  logic [27:0]  path_count;
  logic         ld_write;
  logic         ld_read;
  logic [9:0]   ld_index;
  logic [127:0] ld_wdata;
  logic [127:0] ld_rdata;
  logic         ld_done;
  logic         x0_write;
  logic [5:0]   x0_index;
  logic [23:0]  x0_wdata;
  logic [23:0]  x0_rdata;

  // Scheduler state, set by the tests
  logic         engine_run_bit    = 1'b0;
  logic         engine_running    = 1'b0;
  logic         engine_paused     = 1'b0;
  logic         engine_idle       = 1'b1;
  logic         engine_done       = 1'b0;
  logic         engine_error      = 1'b0;
  logic [27:0]  engine_paths_done = '0;
  logic [31:0]  engine_cycles     = '0;
  logic [31:0]  engine_stalls     = '0;
  logic [5:0]   engine_sat_points = '0;

  lmm_reset u_reset (
    .clk                (clk),
    .apb_pclk           (apb_pclk),
    .rst_n              (rst_n),
    .apb_presetn        (apb_presetn),
    .core_rst           (core_rst),
    .core_handshake_rst (core_handshake_rst),
    .apb_rst            (apb_rst),
    .apb_core_rst       (apb_core_rst),
    .apb_handshake_rst  (apb_handshake_rst)
  );

  lmm_apb u_apb (
    .apb_pclk      (apb_pclk),
    .apb_rst       (apb_rst),
    .handshake_rst (apb_handshake_rst),
    .core_in_reset (apb_core_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  lmm_regs u_regs (
    .clk           (clk),
    .rst           (core_rst),
    .handshake_rst (core_handshake_rst),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .cmd_run       (cmd_run),
    .cmd_pause     (cmd_pause),
    .cmd_clear     (cmd_clear),
    .sat_pause     (sat_pause),
    .num_fwd       (num_fwd),
    .num_steps     (num_steps),
    .path_count    (path_count),
    .run_bit       (engine_run_bit),
    .running       (engine_running),
    .paused        (engine_paused),
    .idle          (engine_idle),
    .done          (engine_done),
    .error         (engine_error),
    .paths_done    (engine_paths_done),
    .cycles        (engine_cycles),
    .stalls        (engine_stalls),
    .sat_points    (engine_sat_points),
    .ld_write      (ld_write),
    .ld_read       (ld_read),
    .ld_index      (ld_index),
    .ld_wdata      (ld_wdata),
    .ld_rdata      (ld_rdata),
    .ld_done       (ld_done),
    .x0_write      (x0_write),
    .x0_index      (x0_index),
    .x0_wdata      (x0_wdata),
    .x0_rdata      (x0_rdata)
  );

  // ===========================================================================
  // Models of the loading memory and the initial curve
  // ===========================================================================

  logic [127:0] rows [ROW_COUNT];
  int           ld_latency   = 2;
  int           ld_countdown = 0;
  logic         ld_pending_read;
  logic [9:0]   ld_pending_index;

  // The macros have no reset: rows start with random contents.
  initial begin
    for (int row = 0; row < ROW_COUNT; row++) begin
      rows[row] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // The row is driven only in the cycle of ld_done, garbage otherwise.
  always @(posedge clk) begin
    ld_done  <= 1'b0;
    ld_rdata <= {$urandom, $urandom, $urandom, $urandom};
    if (core_rst || !checks_on) begin
      ld_countdown = 0;
    end else if (ld_write || ld_read) begin
      if (ld_write && ld_read) begin
        fail("ld_write and ld_read in one cycle");
      end
      if (!engine_idle) begin
        fail("window command while the engine is not idle");
      end
      if (ld_countdown != 0) begin
        fail("window command while one is in progress");
      end
      ld_pending_read  = ld_read;
      ld_pending_index = ld_index;
      if (ld_write) begin
        rows[ld_index] <= ld_wdata;
      end
      ld_countdown = ld_latency;
    end else if (ld_countdown == 1) begin
      ld_done <= 1'b1;
      if (ld_pending_read) begin
        ld_rdata <= rows[ld_pending_index];
      end
      ld_countdown = 0;
    end else if (ld_countdown > 1) begin
      ld_countdown = ld_countdown - 1;
    end
  end

  logic [23:0] x0_store [MAX_FORWARDS];

  assign x0_rdata = (x0_index < 6'(MAX_FORWARDS)) ? x0_store[x0_index] : 24'hBAD000;

  always @(posedge clk) begin
    if (core_rst || !checks_on) begin
      for (int i = 0; i < MAX_FORWARDS; i++) begin
        x0_store[i] <= '0;
      end
    end else if (x0_write) begin
      if (x0_index >= 6'(MAX_FORWARDS)) begin
        fail("x0_write beyond the last forward");
      end else begin
        x0_store[x0_index] <= x0_wdata;
      end
    end
  end

  // ===========================================================================
  // Effect counter: every pulse or change at the register file's outputs
  // ===========================================================================

  int           effects = 0;
  int           run_pulses = 0;
  int           pause_pulses = 0;
  int           clear_pulses = 0;
  int           write_pulses = 0;
  int           read_pulses = 0;
  int           x0_pulses = 0;
  logic [5:0]   last_num_fwd;
  logic [5:0]   last_num_steps;
  logic [27:0]  last_path_count;
  logic [9:0]   last_ld_index;
  logic [127:0] last_ld_wdata;
  logic         last_sat_pause;

  always @(posedge clk) begin
    if (cmd_run) begin
      run_pulses++;
      effects++;
    end
    if (cmd_pause) begin
      pause_pulses++;
      effects++;
    end
    if (cmd_clear) begin
      clear_pulses++;
      effects++;
    end
    if (ld_write) begin
      write_pulses++;
      effects++;
    end
    if (ld_read) begin
      read_pulses++;
      effects++;
    end
    if (x0_write) begin
      x0_pulses++;
      effects++;
    end
    if ((num_fwd !== last_num_fwd) || (num_steps !== last_num_steps) || (path_count !== last_path_count)) begin
      effects++;
    end
    if ((ld_index !== last_ld_index) || (ld_wdata !== last_ld_wdata)) begin
      effects++;
    end
    if (sat_pause !== last_sat_pause) begin
      effects++;
    end
    last_num_fwd    = num_fwd;
    last_num_steps  = num_steps;
    last_path_count = path_count;
    last_ld_index   = ld_index;
    last_ld_wdata   = ld_wdata;
    last_sat_pause  = sat_pause;
  end

  // ===========================================================================
  // APB protocol monitor
  // ===========================================================================

  // presetn as sampled at the last four edges, newest first. The slave's
  // outputs are unknown until the first reset has reached them.
  logic [3:0] presetn_history = '1;
  logic       protocol_on;

  assign protocol_on = checks_on && (presetn_history == 4'b1111) && apb_presetn;

  always @(posedge apb_pclk) begin
    // The slave's own reset reaches pready three edges after the pin is sampled low.
    if (!presetn_history[2]) begin
      if (apb_pready || apb_pslverr || (apb_prdata != '0)) begin
        fail("APB outputs active during the APB reset");
      end
    end

    if (protocol_on) begin
      if (apb_pready && !(apb_psel && apb_penable)) begin
        fail("pready outside an access phase");
      end
      if (apb_pslverr && !apb_pready) begin
        fail("pslverr without pready");
      end
      if ((apb_prdata != '0) && !(apb_pready && !apb_pwrite && !apb_pslverr)) begin
        fail("prdata not zero outside a read's completing cycle");
      end
    end

    presetn_history <= {presetn_history[2:0], apb_presetn};
  end

  // No control output is unknown once the first reset has acted, in a
  // four-state simulator.
  always @(posedge apb_pclk) begin
    if (defined_on && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      fail("APB output unknown");
    end
  end

  always @(posedge clk) begin
    if (defined_on && $isunknown({cmd_run, cmd_pause, cmd_clear, sat_pause, ld_write, ld_read, x0_write, ack_toggle})) begin
      fail("register file control output unknown");
    end
    if (defined_on && $isunknown({num_fwd, num_steps, path_count, ld_index, ld_wdata})) begin
      fail($sformatf("register file value unknown %b %b %b %b %h", num_fwd, num_steps, path_count, ld_index, ld_wdata));
    end
  end

  // pready lasts one cycle
  logic last_pready = 1'b0;

  always @(posedge apb_pclk) begin
    if (protocol_on && apb_pready && last_pready) begin
      fail("pready high for two cycles");
    end
    last_pready <= apb_pready;
  end

  // ===========================================================================
  // Shadow of the register file
  // ===========================================================================

  logic [5:0]   shadow_num_fwd;
  logic [5:0]   shadow_num_steps;
  logic [27:0]  shadow_path_count;
  logic [9:0]   shadow_ld_index;
  logic [127:0] shadow_window;
  logic [23:0]  shadow_x0 [MAX_FORWARDS];
  logic         shadow_sat_pause;

  function automatic void shadow_reset();
    shadow_sat_pause  = 1'b0;
    shadow_num_fwd    = '0;
    shadow_num_steps  = '0;
    shadow_path_count = '0;
    shadow_ld_index   = '0;
    shadow_window     = '0;
    for (int i = 0; i < MAX_FORWARDS; i++) begin
      shadow_x0[i] = '0;
    end
  endfunction

  // ===========================================================================
  // Checks and APB master
  // ===========================================================================

  function automatic void fail(input string message);
    failures++;
    $error("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  function automatic void check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Completion time, result and length of the last transfer
  time         done_time;
  logic [31:0] done_rdata;
  logic        done_error;
  int          done_cycles;
  logic        done_aborted;

  // Drives at falling edges, which never meet a rising edge of either
  // clock, and samples there what the next rising edge will see. The master
  // aborts when its reset is low, as a master on the same pin does.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    @(negedge apb_pclk);
    apb_psel     = 1'b1;
    apb_penable  = 1'b0;
    apb_pwrite   = write;
    apb_paddr    = address;
    apb_pwdata   = wdata;
    done_cycles  = 1;
    done_aborted = 1'b0;
    done_error   = 1'b0;
    done_rdata   = '0;
    forever begin
      @(negedge apb_pclk);
      if (!apb_presetn) begin
        done_aborted = 1'b1;
        break;
      end
      apb_penable = 1'b1;
      done_cycles++;
      if (apb_pready) begin
        done_rdata = apb_prdata;
        done_error = apb_pslverr;
        @(posedge apb_pclk);
        break;
      end
      if (done_cycles > 400) begin
        fail("transfer never completes");
        break;
      end
    end
    done_time = $time;
    transfers++;

    // Bus values are scrambled between transfers, so the slave must hold its own copy.
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
  endtask

  // A served access crosses both ways in 4 to 8 cycles.
  task automatic served_length_check(input string what);
    if (ld_latency <= 3) begin
      served_min = (done_cycles < served_min) ? done_cycles : served_min;
      served_max = (done_cycles > served_max) ? done_cycles : served_max;
      check(done_cycles >= 4 && done_cycles <= 8, $sformatf("%s took %0d cycles", what, done_cycles));
    end
  endtask

  // Every served CTRL write writes sat_pause
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    transfer(1'b1, address, data);
    check(!done_error, $sformatf("write 0x%03h failed", address));
    if (address == CTRL) begin
      shadow_sat_pause = data[2];
    end
    served_length_check($sformatf("write 0x%03h", address));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    int effects_before;
    effects_before = effects;
    transfer(1'b1, address, data);
    check(done_error, $sformatf("write 0x%03h not refused", address));
    repeat (2) @(posedge apb_pclk);
    check(effects == effects_before, $sformatf("refused write 0x%03h had an effect", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected);
    transfer(1'b0, address, $urandom);
    check(!done_error, $sformatf("read 0x%03h failed", address));
    check(done_rdata == expected,
          $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", address, done_rdata, expected));
    served_length_check($sformatf("read 0x%03h", address));
  endtask

  task automatic read_error(input logic [11:0] address);
    int effects_before;
    effects_before = effects;
    transfer(1'b0, address, $urandom);
    check(done_error, $sformatf("read 0x%03h not refused", address));
    check(done_rdata == '0, $sformatf("refused read 0x%03h returned data", address));
    repeat (2) @(posedge apb_pclk);
    check(effects == effects_before, $sformatf("refused read 0x%03h had an effect", address));
  endtask

  // Every register against the shadow
  task automatic read_all();
    read_check(INFO, INFO_EXPECTED);
    read_check(CTRL, {29'd0, shadow_sat_pause, 1'b0, engine_run_bit});
    read_check(STATUS, {26'd0, engine_sat_points != 6'd0, engine_error, engine_done, engine_idle, engine_paused,
                        engine_running});
    read_check(NUM_FWD, {26'd0, shadow_num_fwd});
    read_check(NUM_STEPS, {26'd0, shadow_num_steps});
    read_check(PATH_COUNT, {4'd0, shadow_path_count});
    read_check(PATHS_DONE, {4'd0, engine_paths_done});
    read_check(CYCLES, engine_cycles);
    read_check(STALLS, engine_stalls);
    read_check(SAT_POINTS, {26'd0, engine_sat_points});
    read_check(LD_INDEX, {22'd0, shadow_ld_index});
    for (int word = 0; word < 4; word++) begin
      read_check(LD_DATA0 + 12'(4 * word), shadow_window[32*word +: 32]);
    end
    for (int i = 0; i < MAX_FORWARDS; i++) begin
      read_check(X0_BASE + 12'(4 * i), {8'd0, shadow_x0[i]});
    end
  endtask

  // ===========================================================================
  // Reset pulses
  // ===========================================================================

  time fall_time;
  time release_time;
  int  effects_at_fall;
  int  effects_at_release;

  // Pins change between edges, at a random phase, for the minimum length.
  task automatic reset_pulse(input logic core, input logic apb);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      apb_presetn = 1'b0;
    end
    fall_time       = $time;
    effects_at_fall = effects;
    #(RESET_LENGTH);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      apb_presetn = 1'b1;
    end
    release_time       = $time;
    effects_at_release = effects;
  endtask

  // Pin edges never meet a rising edge of either clock.
  task automatic between_edges();
    #($urandom_range(1, PCLK_PERIOD - 1));
    if ((($time - PCLK_HALF) % PCLK_PERIOD) == 0) begin
      #1;
    end
    if ((($time - clk_offset) % CLK_HALF) == 0) begin
      #1;
    end
  endtask

  // Edges of apb_pclk in the interval (from, to]
  function automatic int pclk_edges(input time from, input time to);
    return int'((to - PCLK_HALF) / PCLK_PERIOD) - int'((from - PCLK_HALF) / PCLK_PERIOD);
  endfunction

  function automatic void progress(input string name);
    $display("%0t ps: %s done, %0d failures", $time, name, failures);
  endfunction

  // Outcome of the access cut by a reset
  function automatic void count_outcome();
    if (done_aborted) begin
      trial_aborted++;
    end else if (done_error) begin
      trial_refused++;
    end else begin
      trial_served++;
    end
  endfunction

  // Nothing takes effect after a reset ends until the next access.
  task automatic quiet_after_release(input string what);
    repeat (24) @(posedge apb_pclk);
    check(effects == effects_at_release, $sformatf("%s: effect after the reset ended", what));
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_reset_values();
    shadow_reset();
    read_all();
  endtask

  task automatic test_fields();
    logic [31:0] value;

    // All ones, then random values
    write_ok(NUM_FWD, '1);
    write_ok(NUM_STEPS, '1);
    write_ok(PATH_COUNT, '1);
    write_ok(LD_INDEX, '1);
    shadow_num_fwd    = '1;
    shadow_num_steps  = '1;
    shadow_path_count = '1;
    shadow_ld_index   = '1;
    for (int word = 0; word < 4; word++) begin
      write_ok(LD_DATA0 + 12'(4 * word), '1);
    end
    shadow_window = '1;
    write_ok(X0_BASE + 12'(4 * 39), '1);
    shadow_x0[39] = '1;
    read_all();

    value = $urandom;
    write_ok(NUM_FWD, value);
    shadow_num_fwd = value[5:0];
    value = $urandom;
    write_ok(NUM_STEPS, value);
    shadow_num_steps = value[5:0];
    value = $urandom;
    write_ok(PATH_COUNT, value);
    shadow_path_count = value[27:0];
    value = $urandom;
    write_ok(LD_INDEX, value);
    shadow_ld_index = value[9:0];
    for (int word = 0; word < 4; word++) begin
      value = $urandom;
      write_ok(LD_DATA0 + 12'(4 * word), value);
      shadow_window[32*word +: 32] = value;
    end
    for (int i = 0; i < MAX_FORWARDS; i++) begin
      value = $urandom;
      write_ok(X0_BASE + 12'(4 * i), value);
      shadow_x0[i] = value[23:0];
    end

    // Address bits [1:0] are ignored.
    value = $urandom;
    write_ok(NUM_FWD + 12'd3, value);
    shadow_num_fwd = value[5:0];
    read_check(NUM_FWD + 12'd2, {26'd0, shadow_num_fwd});

    read_all();
  endtask

  task automatic test_ctrl();
    int runs;
    int pauses;
    int clears;

    runs   = run_pulses;
    pauses = pause_pulses;
    clears = clear_pulses;
    write_ok(CTRL, 32'h1);
    write_ok(CTRL, 32'h0);
    write_ok(CTRL, 32'h2);
    write_ok(CTRL, 32'h3);
    write_ok(CTRL, 32'hFFFF_FFFC);
    write_ok(CTRL, 32'hFFFF_FFFD);
    repeat (3) @(posedge apb_pclk);
    check(run_pulses == runs + 2, "CTRL.run writes");
    check(pause_pulses == pauses + 2, "CTRL.run = 0 writes");
    check(clear_pulses == clears + 2, "CTRL.clear writes, clear wins over run");

    engine_run_bit = 1'b1;
    read_check(CTRL, 32'h5);
    engine_run_bit = 1'b0;
    read_check(CTRL, 32'h4);
    check(sat_pause === 1'b1, "sat_pause after a write with bit 2 set");

    // sat_pause follows bit 2 of every served CTRL write, whatever its
    // run and clear bits; a refused write cannot reach CTRL
    for (int value = 0; value < 8; value++) begin
      write_ok(CTRL, 32'(value ^ 4));
      repeat (2) @(posedge apb_pclk);
      check(sat_pause === shadow_sat_pause, $sformatf("sat_pause after CTRL written %0h", value ^ 4));
      read_check(CTRL, {29'd0, shadow_sat_pause, 2'b00});
    end
    check(run_pulses == runs + 4, "CTRL.run writes with sat_pause");
    check(pause_pulses == pauses + 4, "CTRL.run = 0 writes with sat_pause");
    check(clear_pulses == clears + 6, "CTRL.clear writes with sat_pause");
    write_ok(CTRL, 32'h0);
  endtask

  task automatic test_status();
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      {engine_error, engine_done, engine_idle, engine_paused, engine_running} = 5'(1 << bit_index);
      read_check(STATUS, 32'(1 << bit_index));
    end
    {engine_error, engine_done, engine_idle, engine_paused, engine_running} = 5'b00100;
    engine_paths_done = 28'($urandom);
    engine_cycles     = $urandom;
    engine_stalls     = $urandom;
    read_check(PATHS_DONE, {4'd0, engine_paths_done});
    read_check(CYCLES, engine_cycles);
    read_check(STALLS, engine_stalls);

    // SAT_POINTS bit by bit and at random, STATUS bit 5 with it
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      engine_sat_points = 6'(1 << bit_index);
      read_check(SAT_POINTS, 32'(1 << bit_index));
      read_check(STATUS, 32'h24);
    end
    for (int trial = 0; trial < 4; trial++) begin
      engine_sat_points = 6'($urandom_range(63, 1));
      read_check(SAT_POINTS, {26'd0, engine_sat_points});
      read_check(STATUS, 32'h24);
    end
    engine_sat_points = 6'd0;
    read_check(SAT_POINTS, 32'h0);
    read_check(STATUS, 32'h04);
  endtask

  task automatic write_window(input logic [127:0] row);
    for (int word = 0; word < 4; word++) begin
      write_ok(LD_DATA0 + 12'(4 * word), row[32*word +: 32]);
    end
    shadow_window = row;
  endtask

  task automatic test_window(input int latency);
    logic [127:0] row_a;
    logic [127:0] row_b;
    logic [9:0]   index;
    int           writes;
    int           reads;

    ld_latency = latency;
    row_a = {$urandom, $urandom, $urandom, $urandom};
    row_b = {$urandom, $urandom, $urandom, $urandom};
    index = 10'($urandom);

    // Write a row
    write_ok(LD_INDEX, {22'd0, index});
    shadow_ld_index = index;
    write_window(row_a);
    writes = write_pulses;
    write_ok(LD_CMD, 32'h1);
    check(write_pulses == writes + 1, "LD_CMD write sent no write");
    check(rows[index] == row_a, "LD_CMD write: row not written");

    // Read it back into another window
    write_window(row_b);
    reads = read_pulses;
    write_ok(LD_CMD, 32'h2);
    check(read_pulses == reads + 1, "LD_CMD read sent no read");
    shadow_window = row_a;
    for (int word = 0; word < 4; word++) begin
      read_check(LD_DATA0 + 12'(4 * word), row_a[32*word +: 32]);
    end

    // Both bits write and leave the window
    write_window(row_b);
    writes = write_pulses;
    reads  = read_pulses;
    write_ok(LD_CMD, 32'h3);
    check(write_pulses == writes + 1 && read_pulses == reads, "LD_CMD both bits");
    check(rows[index] == row_b, "LD_CMD both bits: row not written");
    for (int word = 0; word < 4; word++) begin
      read_check(LD_DATA0 + 12'(4 * word), row_b[32*word +: 32]);
    end

    // No bit, no command
    writes = write_pulses;
    reads  = read_pulses;
    write_ok(LD_CMD, 32'hFFFF_FFFC);
    check(write_pulses == writes && read_pulses == reads, "LD_CMD without bits sent a command");
  endtask

  // The acknowledge waits for the loading memory: 30 clk cycles outlast 8 pclk cycles.
  task automatic test_window_wait();
    ld_latency = 30;
    transfer(1'b1, LD_CMD, 32'h2);
    check(!done_error, "slow LD_CMD read failed");
    check(done_cycles > 8, $sformatf("LD_CMD completed in %0d cycles before ld_done", done_cycles));
    shadow_window = rows[shadow_ld_index];
    ld_latency = 2;
    read_all();
  endtask

  task automatic test_errors();
    logic [11:0] unmapped [9] = '{12'h02C, 12'h044, 12'h0FC, 12'h0FF, 12'h1A0, 12'h1FC, 12'h200, 12'h800, 12'hFFC};

    // Offsets outside the table
    foreach (unmapped[i]) begin
      write_error(unmapped[i], $urandom);
      read_error(unmapped[i]);
    end

    // Read-only registers
    write_error(INFO, $urandom);
    write_error(STATUS, $urandom);
    write_error(PATHS_DONE, $urandom);
    write_error(CYCLES, $urandom);
    write_error(STALLS, $urandom);
    engine_sat_points = 6'h2A;
    write_error(SAT_POINTS, $urandom);
    read_check(SAT_POINTS, 32'h2A);
    engine_sat_points = 6'd0;

    // Write-only register
    read_error(LD_CMD);
    read_all();

    // Not idle: running, then paused
    for (int state = 0; state < 2; state++) begin
      engine_idle    = 1'b0;
      engine_running = (state == 0);
      engine_paused  = (state == 1);
      write_error(NUM_FWD, $urandom);
      write_error(NUM_STEPS, $urandom);
      write_error(PATH_COUNT, $urandom);
      write_error(LD_INDEX, $urandom);
      write_error(LD_CMD, 32'h1);
      write_error(LD_CMD, 32'h2);
      write_error(LD_CMD, 32'h3);
      write_error(LD_CMD, 32'h0);
      for (int word = 0; word < 4; word++) begin
        write_error(LD_DATA0 + 12'(4 * word), $urandom);
      end
      write_error(X0_BASE, $urandom);
      write_error(X0_BASE + 12'(4 * 39), $urandom);
      read_all();
      write_ok(CTRL, 32'h0);
      write_ok(CTRL, 32'h1);
    end
    engine_idle    = 1'b1;
    engine_running = 1'b0;
    engine_paused  = 1'b0;
  endtask

  // An access of some kind with a value the shadow does not hold yet
  logic        trial_write;
  logic [11:0] trial_address;
  logic [31:0] trial_data;

  task automatic pick_trial(input int trial);
    trial_data  = $urandom;
    trial_write = 1'b1;
    case (trial % 6)
      0: trial_address = NUM_FWD;
      1: trial_address = CTRL;
      2: trial_address = X0_BASE + 12'(4 * (trial % MAX_FORWARDS));
      3: trial_address = LD_CMD;
      4: trial_address = NUM_STEPS;
      default: begin
        trial_address = INFO;
        trial_write   = 1'b0;
      end
    endcase
    if (trial_address == LD_CMD) begin
      trial_data = 32'h2;
    end
    if (trial_address == CTRL) begin
      trial_data = 32'h1;
    end
  endtask

  // Core reset alone during an access, from before the setup phase to after completion.
  task automatic test_core_reset_during_access();
    for (int trial = 0; trial < 96; trial++) begin
      int offset;
      pick_trial(trial);
      ld_latency = 1 + trial % 4;
      offset = trial * 377 + int'($urandom_range(0, 376));
      @(posedge apb_pclk);
      fork
        transfer(trial_write, trial_address, trial_data);
        begin
          #(offset);
          between_edges();
          reset_pulse(1'b1, 1'b0);
        end
      join
      count_outcome();
      if (done_time > fall_time && pclk_edges(fall_time, done_time) >= 4) begin
        check(done_error, $sformatf("core reset trial %0d: completion %0d edges into the reset without PSLVERR",
                                    trial, pclk_edges(fall_time, done_time)));
      end
      quiet_after_release($sformatf("core reset trial %0d", trial));
      shadow_reset();
      if (trial % 16 == 0) begin
        read_all();
      end else begin
        read_check(NUM_FWD, '0);
        read_check(X0_BASE + 12'(4 * (trial % MAX_FORWARDS)), '0);
      end
    end
    ld_latency = 2;
  endtask

  // Accesses during a core reset complete at once; after it, the first four
  // cycles refuse and later ones are served.
  task automatic test_core_reset_window(input logic with_apb);
    for (int start = 1; start <= 8; start++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        int effects_before;
        @(posedge apb_pclk);
        between_edges();
        fork
          reset_pulse(1'b1, with_apb);
          if (!with_apb) begin
            repeat (3) @(posedge apb_pclk);
            effects_before = effects;
            transfer(1'b1, NUM_STEPS, 32'h2A);
            check(done_error && done_cycles == 2, "access during the core reset not refused at once");
            transfer(1'b0, NUM_STEPS, 32'h0);
            check(done_error && done_cycles == 2 && done_rdata == '0, "read during the core reset not refused at once");
            check(effects == effects_before, "access during the core reset had an effect");
          end
        join
        shadow_reset();
        effects_before = effects;
        repeat (start) @(posedge apb_pclk);
        transfer(1'b1, NUM_STEPS, 32'(start));
        if (start <= 4) begin
          check(done_error, $sformatf("access %0d cycles after the core reset not refused", start));
          check(done_cycles == 2 || with_apb, "refusal after the core reset not at once");
          repeat (4) @(posedge apb_pclk);
          check(effects == effects_before, "refused access after the core reset had an effect");
        end else begin
          check(!done_error, $sformatf("access %0d cycles after the core reset refused", start));
          served_length_check("first access after the core reset");
          shadow_num_steps = 6'(start);
        end
        read_check(NUM_STEPS, {26'd0, shadow_num_steps});
      end
    end
  endtask

  // APB reset alone during an access: the core's registers keep their values,
  // and the access takes effect before the reset ends or never.
  task automatic test_apb_reset_during_access();
    for (int trial = 0; trial < 96; trial++) begin
      int          offset;
      logic [31:0] old_value;
      int          runs;
      pick_trial(trial);
      ld_latency = 1 + trial % 4;
      offset = trial * 377 + int'($urandom_range(0, 376));
      runs   = run_pulses;
      if (trial_address == LD_CMD) begin
        shadow_window = {$urandom, $urandom, $urandom, $urandom};
        write_window(shadow_window);
      end
      @(posedge apb_pclk);
      fork
        transfer(trial_write, trial_address, trial_data);
        begin
          #(offset);
          between_edges();
          reset_pulse(1'b0, 1'b1);
        end
      join
      count_outcome();
      if (!done_aborted && done_time < fall_time) begin
        check(effects_at_release == effects_at_fall,
              $sformatf("APB reset trial %0d: a completed access took effect again", trial));
      end
      quiet_after_release($sformatf("APB reset trial %0d", trial));

      // The target holds the old or the new value, and nothing else changed.
      case (trial_address)
        NUM_FWD: begin
          transfer(1'b0, NUM_FWD, 32'h0);
          check(done_rdata[5:0] == shadow_num_fwd || done_rdata[5:0] == trial_data[5:0],
                $sformatf("APB reset trial %0d: NUM_FWD 0x%0h", trial, done_rdata));
          trial_applied += int'(done_rdata[5:0] != shadow_num_fwd);
          shadow_num_fwd = done_rdata[5:0];
        end
        NUM_STEPS: begin
          transfer(1'b0, NUM_STEPS, 32'h0);
          check(done_rdata[5:0] == shadow_num_steps || done_rdata[5:0] == trial_data[5:0],
                $sformatf("APB reset trial %0d: NUM_STEPS 0x%0h", trial, done_rdata));
          shadow_num_steps = done_rdata[5:0];
        end
        CTRL: begin
          check(run_pulses - runs <= 1, $sformatf("APB reset trial %0d: %0d run pulses", trial, run_pulses - runs));
        end
        INFO: begin
          check(done_aborted || done_rdata == INFO_EXPECTED, $sformatf("APB reset trial %0d: INFO read", trial));
        end
        LD_CMD: begin
          for (int word = 0; word < 4; word++) begin
            transfer(1'b0, LD_DATA0 + 12'(4 * word), 32'h0);
            old_value = shadow_window[32*word +: 32];
            check(done_rdata == old_value || done_rdata == rows[shadow_ld_index][32*word +: 32],
                  $sformatf("APB reset trial %0d: LD_DATA%0d 0x%08h", trial, word, done_rdata));
          end
          for (int word = 0; word < 4; word++) begin
            transfer(1'b0, LD_DATA0 + 12'(4 * word), 32'h0);
            shadow_window[32*word +: 32] = done_rdata;
          end
        end
        default: begin
          transfer(1'b0, trial_address, 32'h0);
          old_value = {8'd0, shadow_x0[trial % MAX_FORWARDS]};
          check(done_rdata == old_value || done_rdata == {8'd0, trial_data[23:0]},
                $sformatf("APB reset trial %0d: X0 0x%06h", trial, done_rdata));
          shadow_x0[trial % MAX_FORWARDS] = done_rdata[23:0];
        end
      endcase
      if (trial % 16 == 0) begin
        read_all();
      end
    end
    ld_latency = 2;
  endtask

  // A CTRL write cut by the APB reset acts whole or not at all: its command
  // pulse and its sat_pause write come together or not at all. The reset
  // pin falls in each of the 40 clk cycles from the access's setup cycle,
  // which covers the request's crossing, the core end's synchronizer and
  // the cycle that takes the request. Three writes: 0x5 (run, sat_pause 1)
  // from sat_pause 0, and 0x0 (pause) and 0x2 (clear) from sat_pause 1.
  int cut_ctrl_acted   = 0;
  int cut_ctrl_dropped = 0;

  task automatic test_apb_reset_cut_ctrl();
    logic [31:0] ctrl_values [3];
    ctrl_values[0] = 32'h5;
    ctrl_values[1] = 32'h0;
    ctrl_values[2] = 32'h2;
    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < 40; cycle++) begin
        logic [31:0] value;
        logic        sat_pause_before;
        int          commands_before;
        int          commands;
        logic        sat_pause_written;
        value = ctrl_values[kind];
        write_ok(CTRL, {29'd0, !value[2], 2'b00});
        repeat (2) @(posedge apb_pclk);
        sat_pause_before = sat_pause;
        commands_before  = run_pulses + pause_pulses + clear_pulses;
        fork
          transfer(1'b1, CTRL, value);
          begin
            // The setup cycle starts when the master drives psel, at a
            // falling edge of apb_pclk; the pin falls midway between two
            // rising clk edges, in the cycle-th clk cycle after that.
            @(negedge apb_pclk);
            repeat (cycle + 1) @(posedge clk);
            #(CLK_HALF);
            reset_pulse(1'b0, 1'b1);
          end
        join
        quiet_after_release($sformatf("cut CTRL 0x%0h at clk cycle %0d", value, cycle));
        commands          = run_pulses + pause_pulses + clear_pulses - commands_before;
        sat_pause_written = sat_pause !== sat_pause_before;
        check(commands <= 1, $sformatf("cut CTRL 0x%0h at clk cycle %0d: %0d command pulses", value, cycle, commands));
        check((commands == 1) == sat_pause_written,
              $sformatf("cut CTRL 0x%0h at clk cycle %0d: %0d command pulses, sat_pause %s",
                        value, cycle, commands, sat_pause_written ? "written" : "kept"));
        cut_ctrl_acted   += int'(commands == 1 && sat_pause_written);
        cut_ctrl_dropped += int'(commands == 0 && !sat_pause_written);
        shadow_sat_pause = sat_pause;
        transfer(1'b0, CTRL, 32'h0);
        check(!done_error && done_rdata[2] == shadow_sat_pause,
              $sformatf("cut CTRL 0x%0h at clk cycle %0d: CTRL read 0x%0h", value, cycle, done_rdata));
      end
    end
    // The sweep reaches both outcomes, so it covers the request's crossing.
    check(cut_ctrl_acted > 0 && cut_ctrl_dropped > 0,
          $sformatf("cut CTRL sweep: %0d acted, %0d dropped", cut_ctrl_acted, cut_ctrl_dropped));
    write_ok(CTRL, 32'h0);
  endtask

  // A reset of one domain alone after an odd or an even number of accesses
  // replays none of them, in that domain or in the other.
  task automatic test_no_replay();
    for (int count = 1; count <= 2; count++) begin
      for (int domain = 0; domain < 2; domain++) begin
        for (int i = 0; i < count; i++) begin
          write_ok(CTRL, 32'h1);
        end
        repeat (4) @(posedge apb_pclk);
        between_edges();
        reset_pulse(domain == 0, domain == 1);
        if (domain == 1) begin
          check(effects_at_release == effects_at_fall, "APB reset alone replayed an access");
        end
        quiet_after_release(domain == 0 ? "core reset after CTRL writes" : "APB reset after CTRL writes");
        if (domain == 0) begin
          shadow_reset();
        end
        read_all();
      end
    end
  endtask

  // A window read whose ld_done comes after an APB reset has ended is
  // dropped: the window keeps its value and no acknowledge follows.
  task automatic test_late_window_read();
    logic [127:0] row;
    row = {$urandom, $urandom, $urandom, $urandom};
    write_window(row);
    ld_latency = 4 * RESET_LENGTH / (2 * CLK_HALF);
    @(posedge apb_pclk);
    fork
      transfer(1'b1, LD_CMD, 32'h2);
      begin
        repeat (4) @(posedge apb_pclk);
        between_edges();
        reset_pulse(1'b0, 1'b1);
      end
    join
    check(done_aborted, "slow window read completed under the APB reset");
    repeat (4 * RESET_LENGTH / PCLK_PERIOD) @(posedge apb_pclk);
    check(ld_countdown == 0, "late ld_done never came");
    check(effects == effects_at_release, "late ld_done took effect after the APB reset");
    ld_latency = 2;
    read_all();
  endtask

  // A master that starts in the first cycle after the APB reset is served.
  task automatic test_apb_reset_window();
    for (int start = 1; start <= 6; start++) begin
      logic [31:0] value;
      @(posedge apb_pclk);
      between_edges();
      reset_pulse(1'b0, 1'b1);
      repeat (start) @(posedge apb_pclk);
      value = $urandom;
      transfer(1'b1, PATH_COUNT, value);
      check(!done_error && !done_aborted, $sformatf("access %0d cycles after the APB reset failed", start));
      check(done_cycles <= 11, $sformatf("access after the APB reset took %0d cycles", done_cycles));
      shadow_path_count = value[27:0];
      read_check(PATH_COUNT, {4'd0, shadow_path_count});
    end
  endtask

  // Both resets together during an access
  task automatic test_both_resets();
    for (int trial = 0; trial < 40; trial++) begin
      int offset;
      pick_trial(trial);
      offset = trial * 877 + int'($urandom_range(0, 876));
      @(posedge apb_pclk);
      fork
        transfer(trial_write, trial_address, trial_data);
        begin
          #(offset);
          between_edges();
          reset_pulse(1'b1, 1'b1);
        end
      join
      count_outcome();
      quiet_after_release($sformatf("both resets trial %0d", trial));
      shadow_reset();
      read_check(NUM_FWD, '0);
      read_check(X0_BASE + 12'(4 * (trial % MAX_FORWARDS)), '0);
    end
    read_all();
    test_core_reset_window(1'b1);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #(WATCHDOG_PS);
    $error("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    // Both resets from a random start state
    #(3 * PCLK_PERIOD + 123);
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(posedge apb_pclk);
    checks_on = 1'b1;
    between_edges();
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    defined_on = 1'b1;

    test_reset_values();
    progress("test_reset_values");
    test_fields();
    progress("test_fields");
    test_ctrl();
    progress("test_ctrl");
    test_status();
    progress("test_status");
    test_window(1);
    progress("test_window 1");
    test_window(3);
    progress("test_window 3");
    test_window_wait();
    progress("test_window_wait");
    test_errors();
    progress("test_errors");
    test_core_reset_during_access();
    progress("test_core_reset_during_access");
    test_core_reset_window(1'b0);
    progress("test_core_reset_window core alone");
    test_apb_reset_during_access();
    progress("test_apb_reset_during_access");
    test_apb_reset_cut_ctrl();
    progress("test_apb_reset_cut_ctrl");
    test_apb_reset_window();
    progress("test_apb_reset_window");
    test_no_replay();
    progress("test_no_replay");
    test_late_window_read();
    progress("test_late_window_read");
    test_both_resets();
    progress("test_both_resets");

    $display("transfers %0d, clk phase %0d ps, seed %0d", transfers, clk_offset, seed);
    $display("served transfers took %0d to %0d cycles", served_min, served_max);
    $display("accesses cut by a reset: %0d served, %0d refused, %0d aborted; %0d NUM_FWD writes applied under the APB reset",
             trial_served, trial_refused, trial_aborted, trial_applied);
    $display("CTRL writes cut by the APB reset: %0d acted whole, %0d dropped whole", cut_ctrl_acted, cut_ctrl_dropped);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
