// ---------------------------------------------------------------------------
// lmm_stepper_smoke_tb.sv: one case through the top, against the model
// ---------------------------------------------------------------------------

// Loads a case of tests/cases through APB, runs it and compares every output
// beat with expected.hex. +case=NAME picks the case, +stall=1 drops tready
// and tvalid at random, +pause=CYCLE pauses and resumes once at that cycle.
// +abort=CYCLE holds tready low from that cycle, clears, lets the run drain
// to idle and then starts the case again. +refuse=1 first tries the starts
// that must be refused and a run of no paths.
`timescale 1ns / 1ps

module lmm_stepper_smoke_tb;

  localparam real CLK_HALF_NS = 1.066667 / 2.0;
  localparam real PCLK_HALF_NS = 2.0;
  localparam int  WATCHDOG_CYCLES = 2000000;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_nrm_tdata = '0;
  logic        s_axis_nrm_tvalid = 1'b0;
  logic        s_axis_nrm_tready;
  logic [63:0] m_axis_fwd_tdata;
  logic        m_axis_fwd_tvalid;
  logic        m_axis_fwd_tlast;
  logic        m_axis_fwd_tready = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  lmm_stepper dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) apb_pclk = ~apb_pclk;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  string        case_name;
  string        case_dir;
  int           stall;
  int           pause_cycle;
  int           abort_cycle;
  int           refuse;
  logic [31:0]  config_words [7];
  logic [23:0]  x0_words [40];
  logic [127:0] rows [1024];
  logic [63:0]  normals [65536];
  logic [64:0]  expected [65536];
  int           row_count;
  int           beat_count;
  int           output_count;

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (!apb_pready);
    read_data   = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        slave_error;
    apb_access(1'b1, address, data, read_data, slave_error);
    if (slave_error) begin
      $error("APB write to %h failed", address);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    apb_access(1'b0, address, 32'd0, data, slave_error);
    if (slave_error) begin
      $error("APB read of %h failed", address);
    end
  endtask

  task automatic wait_idle(output logic [31:0] status);
    do begin
      apb_read(12'h008, status);
    end while (status[2] == 1'b0);
  endtask

  // Writes a configuration, starts and checks STATUS after the start
  task automatic start_expect(input logic [5:0] forwards, input logic [5:0] steps, input logic [27:0] paths,
                              input logic [31:0] status_expected);
    logic [31:0] status;
    apb_write(12'h00C, 32'(forwards));
    apb_write(12'h010, 32'(steps));
    apb_write(12'h014, 32'(paths));
    apb_write(12'h004, 32'd1);
    apb_read(12'h008, status);
    if (status !== status_expected) begin
      $error("start with N %0d, steps %0d, paths %0d: status %h, expected %h",
             forwards, steps, paths, status, status_expected);
    end
    apb_write(12'h004, 32'd2);
  endtask

  // ---------------------------------------------------------------------------
  // Normals source
  // ---------------------------------------------------------------------------

  int beats_sent = 0;
  bit source_reset = 0;

  always @(posedge clk) begin
    if (source_reset || !rst_n) begin
      beats_sent = 0;
      s_axis_nrm_tvalid <= 1'b0;
      s_axis_nrm_tdata  <= '0;
    end else if (!s_axis_nrm_tvalid || s_axis_nrm_tready) begin
      if (s_axis_nrm_tvalid) begin
        beats_sent = beats_sent + 1;
      end
      if (beats_sent < beat_count && (stall == 0 || $urandom_range(3) != 0)) begin
        s_axis_nrm_tvalid <= 1'b1;
        s_axis_nrm_tdata  <= normals[beats_sent];
      end else begin
        s_axis_nrm_tvalid <= 1'b0;
        s_axis_nrm_tdata  <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output sink and scoreboard
  // ---------------------------------------------------------------------------

  int beats_received = 0;
  int mismatches = 0;
  bit sink_hold = 0;
  bit last_was_tlast = 1;

  always @(posedge clk) begin
    m_axis_fwd_tready <= !sink_hold && ((stall == 0) || ($urandom_range(4) != 0));
  end

  // Outputs count once the reset has acted
  always @(posedge clk) begin
    if (rst_n && m_axis_fwd_tvalid && m_axis_fwd_tready) begin
      last_was_tlast <= m_axis_fwd_tlast;
    end
  end

  always @(posedge clk) begin
    if (rst_n && m_axis_fwd_tvalid && m_axis_fwd_tready) begin
      if (beats_received >= output_count) begin
        $error("beat %0d beyond the %0d expected", beats_received, output_count);
      end else if ({m_axis_fwd_tlast, m_axis_fwd_tdata} !== expected[beats_received]) begin
        if (mismatches < 10) begin
          $display("MISMATCH beat %0d: got %h expected %h", beats_received,
                   {m_axis_fwd_tlast, m_axis_fwd_tdata}, expected[beats_received]);
        end
        mismatches <= mismatches + 1;
      end
      beats_received <= beats_received + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d, %0d of %0d beats", cycle, beats_received, output_count);
      $finish;
    end
  end

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    int          start_cycle;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "edge_short";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("pause=%d", pause_cycle)) begin
      pause_cycle = 0;
    end
    if (!$value$plusargs("abort=%d", abort_cycle)) begin
      abort_cycle = 0;
    end
    if (!$value$plusargs("refuse=%d", refuse)) begin
      refuse = 0;
    end
    case_dir = {"tests/cases/", case_name, "/"};
    $readmemh({case_dir, "config.hex"}, config_words);
    row_count    = int'(config_words[3]);
    beat_count   = int'(config_words[4]);
    output_count = int'(config_words[5]);
    $readmemh({case_dir, "x0.hex"}, x0_words);
    $readmemh({case_dir, "rows.hex"}, rows, 0, row_count - 1);
    $readmemh({case_dir, "normals.hex"}, normals, 0, beat_count - 1);
    $readmemh({case_dir, "expected.hex"}, expected, 0, output_count - 1);
    $display("case %s: N %0d, steps %0d, paths %0d, %0d rows, %0d beats, %0d outputs",
             case_name, config_words[0], config_words[1], config_words[2], row_count, beat_count, output_count);

    // Resets
    repeat (20) @(posedge apb_pclk);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    repeat (10) @(posedge apb_pclk);

    // Loading rows and read-back of the first
    for (int r = 0; r < row_count; r++) begin
      apb_write(12'h024, 32'(r));
      apb_write(12'h030, rows[r][31:0]);
      apb_write(12'h034, rows[r][63:32]);
      apb_write(12'h038, rows[r][95:64]);
      apb_write(12'h03C, rows[r][127:96]);
      apb_write(12'h028, 32'd1);
    end
    apb_write(12'h030, 32'd0);
    apb_write(12'h024, 32'd0);
    apb_write(12'h028, 32'd2);
    apb_read(12'h030, value);
    if (value !== rows[0][31:0]) begin
      $error("row 0 read back %h, written %h", value, rows[0][31:0]);
    end

    // Initial curve and configuration
    for (int i = 0; i < 40; i++) begin
      apb_write(12'h100 + 12'(4 * i), 32'(x0_words[i]));
    end
    apb_read(12'h104, value);
    if (value !== 32'(x0_words[1])) begin
      $error("X0[1] read back %h, written %h", value, x0_words[1]);
    end
    // Refused starts leave the engine idle with error, and no paths completes at once
    if (refuse != 0) begin
      start_expect(6'd0, 6'd1, 28'd1, 32'h14);
      start_expect(6'd41, 6'd1, 28'd1, 32'h14);
      start_expect(6'd4, 6'd0, 28'd1, 32'h14);
      start_expect(6'd4, 6'd5, 28'd1, 32'h14);
      start_expect(6'd4, 6'd4, 28'd0, 32'h0C);
      if (s_axis_nrm_tready !== 1'b0 || beats_received != 0) begin
        $error("refused or empty starts took or gave beats");
      end
    end
    apb_write(12'h00C, config_words[0]);
    apb_write(12'h010, config_words[1]);
    apb_write(12'h014, config_words[2]);

    // Abort in a stalled sweep: only whole path steps leave, then a new run
    if (abort_cycle != 0) begin
      start_cycle = cycle;
      apb_write(12'h004, 32'd1);
      wait (cycle >= start_cycle + abort_cycle);
      sink_hold = 1;
      repeat (100) @(posedge clk);
      apb_write(12'h004, 32'd2);
      apb_read(12'h008, status);
      if (status[0] !== 1'b1) begin
        $error("clear in a stalled sweep did not wait: status %h", status);
      end
      sink_hold = 0;
      wait_idle(status);
      $display("aborted at cycle %0d with %0d beats out, status %h", cycle - start_cycle, beats_received, status);
      if (status[3] !== 1'b0 || !last_was_tlast) begin
        $error("abort ended with status %h, last beat tlast %0d", status, last_was_tlast);
      end
      source_reset = 1;
      repeat (4) @(posedge clk);
      source_reset   = 0;
      beats_received = 0;
    end

    // Run
    start_cycle = cycle;
    apb_write(12'h004, 32'd1);
    if (pause_cycle != 0) begin
      wait (cycle >= start_cycle + pause_cycle);
      apb_write(12'h004, 32'd0);
      do begin
        apb_read(12'h008, status);
      end while (status[1] == 1'b0 && status[2] == 1'b0);
      $display("paused at cycle %0d with %0d beats out", cycle - start_cycle, beats_received);
      apb_write(12'h004, 32'd1);
    end
    wait_idle(status);
    apb_read(12'h018, value);
    $display("done at cycle %0d, status %h, paths done %0d", cycle - start_cycle, status, value);
    apb_read(12'h01C, value);
    $display("CYCLES %0d", value);
    apb_read(12'h020, value);
    $display("STALLS %0d", value);
    repeat (50) @(posedge clk);

    if (beats_received != output_count || mismatches != 0 || status[3] != 1'b1) begin
      $display("BENCH FAIL %0d of %0d beats, %0d mismatches", beats_received, output_count, mismatches);
    end else begin
      $display("%0d beats match", beats_received);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
