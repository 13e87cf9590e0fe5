// ---------------------------------------------------------------------------
// lmm_tb.sv: self-checking top-level testbench of lmm_stepper
// ---------------------------------------------------------------------------

// A run is chosen by +test=NAME and reads its cases from tests/cases/. It
// drives the design through its ports alone, as a host, a generator and a
// payoff engine would.

module lmm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lmm_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------

  real         clk_period_ns  = 1.06667;
  real         pclk_period_ns = 4.0;

  logic        clk            = 0;
  logic        apb_pclk       = 0;
  logic        rst_n;
  logic        apb_presetn;

  logic [63:0] s_axis_nrm_tdata;
  logic        s_axis_nrm_tvalid;
  logic        s_axis_nrm_tready;
  logic [63:0] m_axis_fwd_tdata;
  logic        m_axis_fwd_tvalid;
  logic        m_axis_fwd_tlast;
  logic        m_axis_fwd_tready;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en        = 0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  lmm_stepper dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_nrm_tdata  (s_axis_nrm_tdata),
    .s_axis_nrm_tvalid (s_axis_nrm_tvalid),
    .s_axis_nrm_tready (s_axis_nrm_tready),
    .m_axis_fwd_tdata  (m_axis_fwd_tdata),
    .m_axis_fwd_tvalid (m_axis_fwd_tvalid),
    .m_axis_fwd_tlast  (m_axis_fwd_tlast),
    .m_axis_fwd_tready (m_axis_fwd_tready),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  lmm_tb_source u_source (
    .clk    (clk),
    .tdata  (s_axis_nrm_tdata),
    .tvalid (s_axis_nrm_tvalid),
    .tready (s_axis_nrm_tready)
  );

  lmm_tb_sink u_sink (
    .clk    (clk),
    .tdata  (m_axis_fwd_tdata),
    .tvalid (m_axis_fwd_tvalid),
    .tlast  (m_axis_fwd_tlast),
    .tready (m_axis_fwd_tready)
  );

  lmm_tb_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  // Run selection
  string        test_name      = "";
  string        phase          = "start";
  int           seed           = 1;
  int           max_errors     = 1;
  int           errors         = 0;
  logic [31:0]  random_state   = 32'h0000_0003;

  // Case files
  string        case_name      = "";
  logic [31:0]  config_words [7];
  logic [23:0]  x0_values [FORWARDS];
  logic [127:0] row_values [ROWS];
  int           forwards       = 0;
  int           steps          = 0;
  int           paths          = 0;
  int           row_count      = 0;
  int           beat_total     = 0;
  int           output_total   = 0;
  int           factors        = 0;

  // SAT_POINTS of the case after each beat's forward, and at the run's end
  logic [7:0]   sat_after [MAX_OUTPUTS];
  logic [31:0]  sat_final      = '0;

  // With sat_pause set: the beats issued when a run started or resumed at a
  // path step's first beat stops for a pause on saturation, or the run's
  // beat count when it completes first; 0 for the other beats
  logic [31:0]  pause_stops [MAX_OUTPUTS];

  // CTRL at the end of a run: sat_pause as the last CTRL write left it
  logic [31:0]  ctrl_at_end    = '0;

  // Registers as the bench expects them
  logic [31:0]  expect_num_fwd    = '0;
  logic [31:0]  expect_num_steps  = '0;
  logic [31:0]  expect_path_count = '0;
  logic [31:0]  expect_ld_index   = '0;
  logic [31:0]  expect_ld_data [4];
  logic [31:0]  expect_x0 [FORWARDS];
  logic [31:0]  expect_info       = '0;

  // Reset windows
  bit           core_reset_settled = 0;
  bit           apb_reset_settled  = 0;
  realtime      last_release       = 0.0;
  realtime      core_reset_start   = 0.0;

  // Normals tready after a marker
  bit           ready_seen         = 0;
  realtime      first_ready_time   = 0.0;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  function automatic void note_error(input string text);
    errors++;
    $display("ERROR bench at %.1f ns (%s, %s): %s", $realtime, case_name, phase, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s", text);
      $finish;
    end
  endfunction

  // The run ends in this time step, so the caller never goes on
  task automatic bench_fail(input string text);
    $display("BENCH FAIL: %s (at %.1f ns, case %s, %s)", text, $realtime, case_name, phase);
    $finish;
    #(1.0);
  endtask

  function automatic int total_errors();
    return errors + u_apb.errors + u_source.errors + u_sink.errors;
  endfunction

  function automatic int random_below(input int limit);
    random_state = next_random(random_state);
    return int'(random_state % limit);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset pins and monitors
  // ---------------------------------------------------------------------------

  // The pins follow the sequences' requests from a process of this module.
  // One simulator takes a pin written only inside a class method for a constant.
  bit core_reset_request = 1;
  bit apb_reset_request  = 1;

  initial begin
    rst_n       = 0;
    apb_presetn = 0;
    forever begin
      @(core_reset_request or apb_reset_request);
      rst_n       = !core_reset_request;
      apb_presetn = !apb_reset_request;
    end
  end

  // Streams in core reset
  always @(posedge clk) begin
    if (core_reset_settled) begin
      if (s_axis_nrm_tready !== 1'b0)
        note_error("s_axis_nrm_tready is not 0 during the core reset");
      if (m_axis_fwd_tvalid !== 1'b0)
        note_error("m_axis_fwd_tvalid is not 0 during the core reset");
    end
    if (s_axis_nrm_tready === 1'b1 && !ready_seen) begin
      ready_seen       = 1;
      first_ready_time = $realtime;
    end
  end

  // pready in APB reset
  always @(posedge apb_pclk) begin
    if (apb_reset_settled && apb_pready !== 1'b0)
      note_error("apb_pready is not 0 during the APB reset");
  end

  // ---------------------------------------------------------------------------
  // Test sequences
  // ---------------------------------------------------------------------------

  // The sequences are methods of a class, so that each is compiled once and
  // not inlined at every call.
  class test_sequences;

    // ---------------------------------------------------------------------------
    // Waits
    // ---------------------------------------------------------------------------

    task wait_clk(input int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_pclk(input int count);
      repeat (count) @(posedge apb_pclk);
    endtask

    // Sub-cycle phase so that resets meet every alignment of the two clocks
    task random_phase();
      #(pclk_period_ns * random_below(1000) / 1000.0);
    endtask

    // Beats at the output, with no progress for stall_limit cycles as a hang
    task wait_beats(input int count, input string what);
      int     seen;
      longint quiet;
      seen  = u_sink.beats;
      quiet = 0;
      while (u_sink.beats < count) begin
        @(posedge clk);
        if (u_sink.beats != seen) begin
          seen  = u_sink.beats;
          quiet = 0;
        end else begin
          quiet++;
        end
        if (quiet > 20000)
          bench_fail($sformatf("%s: output stopped at beat %0d of %0d", what, u_sink.beats, count));
      end
    endtask

    // ---------------------------------------------------------------------------
    // APB transfers
    // ---------------------------------------------------------------------------

    task apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
      u_apb.transfer(1, address, data, int'(expect_error), 0, '0, phase);
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
      u_apb.transfer(0, address, '0, int'(expect_error), 0, '0, phase);
      data = u_apb.read_data;
    endtask

    task expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
      u_apb.transfer(0, address, '0, 0, 1, value, what);
    endtask

    // ---------------------------------------------------------------------------
    // Register model
    // ---------------------------------------------------------------------------

    function bit is_x0(input logic [11:0] address);
      return address >= REG_X0 && int'(address) < int'(REG_X0) + 4 * FORWARDS;
    endfunction

    function logic [31:0] field_mask(input logic [11:0] address);
      if (is_x0(address)) return MASK_X0;
      case (address)
        REG_NUM_FWD:    return MASK_NUM_FWD;
        REG_NUM_STEPS:  return MASK_NUM_STEPS;
        REG_PATH_COUNT: return MASK_PATH_COUNT;
        REG_LD_INDEX:   return MASK_LD_INDEX;
        default:        return MASK_LD_DATA;
      endcase
    endfunction

    function void model_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] value;
      value = data & field_mask(address);
      if (is_x0(address)) begin
        expect_x0[(address - REG_X0) / 4] = value;
      end else begin
        case (address)
          REG_NUM_FWD:    expect_num_fwd    = value;
          REG_NUM_STEPS:  expect_num_steps  = value;
          REG_PATH_COUNT: expect_path_count = value;
          REG_LD_INDEX:   expect_ld_index   = value;
          default:        expect_ld_data[(address - REG_LD_DATA0) / 4] = value;
        endcase
      end
    endfunction

    function void model_reset();
      expect_num_fwd    = '0;
      expect_num_steps  = '0;
      expect_path_count = '0;
      expect_ld_index   = '0;
      for (int word = 0; word < 4; word++) expect_ld_data[word] = '0;
      for (int index = 0; index < FORWARDS; index++) expect_x0[index] = '0;
    endfunction

    // An accepted write of a configuration, window or X0 register
    task write_register(input logic [11:0] address, input logic [31:0] data);
      apb_write(address, data, 0);
      model_write(address, data);
    endtask

    // A write that must end with PSLVERR and leave the register as it was
    task write_refused(input logic [11:0] address, input logic [31:0] data, input string what);
      logic [31:0] old_value;
      apb_read(address, old_value, 0);
      u_apb.transfer(1, address, data, 1, 0, '0, what);
      expect_read(address, old_value, {what, ", after a refused write"});
    endtask

    // Every readable register against the model
    task check_registers(input string what);
      expect_read(REG_INFO,       expect_info,       what);
      expect_read(REG_NUM_FWD,    expect_num_fwd,    what);
      expect_read(REG_NUM_STEPS,  expect_num_steps,  what);
      expect_read(REG_PATH_COUNT, expect_path_count, what);
      expect_read(REG_LD_INDEX,   expect_ld_index,   what);
      for (int word = 0; word < 4; word++)
        expect_read(REG_LD_DATA0 + 12'(4 * word), expect_ld_data[word], what);
      for (int index = 0; index < FORWARDS; index++)
        expect_read(REG_X0 + 12'(4 * index), expect_x0[index], what);
    endtask

    // STATUS polled until (STATUS & mask) == value
    task wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
      logic [31:0] status;
      int          polls;
      polls  = 0;
      status = '0;
      apb_read(REG_STATUS, status, 0);
      while ((status & mask) !== value) begin
        polls++;
        if (polls > 2000)
          bench_fail($sformatf("%s: STATUS stays %08h, waiting for %08h under mask %08h", what, status, value, mask));
        wait_pclk(4);
        apb_read(REG_STATUS, status, 0);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------------------

    // Assert the chosen resets now, hold them for length_ns and release them.
    // The streams and pready are checked low from the third edge of their
    // clock after the pins fall: two synchronizer stages, then the registered
    // port. The specification gives the second clk edge for the streams, which
    // no registered port behind a two-flop synchronizer can meet. The flags
    // change between edges, so the monitors see them from the next edge on. A
    // core reset ends any run, so the scoreboard takes no beat after it.
    task reset_pulse(input bit core, input bit apb, input real length_ns);
      realtime start;
      start = $realtime;
      if (core) begin
        core_reset_request = 1;
        core_reset_start   = start;
        u_sink.checking    = 0;
      end
      if (apb) apb_reset_request = 1;

      fork
        begin
          if (core) begin
            wait_clk(3);
            #(clk_period_ns / 4.0);
            core_reset_settled = 1;
            u_sink.armed       = 0;
          end
        end
        begin
          if (apb) begin
            wait_pclk(3);
            #(pclk_period_ns / 4.0);
            apb_reset_settled = 1;
          end
        end
      join

      #(start + length_ns - $realtime);
      core_reset_settled = 0;
      apb_reset_settled  = 0;
      if (core) core_reset_request = 0;
      if (apb) apb_reset_request = 0;
      last_release     = $realtime;
      u_apb.timed_from = $realtime + 12 * pclk_period_ns;
      if (core) begin
        u_sink.holding  = 0;
        u_sink.checking = 1;
        model_reset();
      end
    endtask

    // INFO: REVISION 0x12, 40 forwards, 32 slots, the factor count of the design
    task read_info();
      apb_read(REG_INFO, expect_info, 0);
      if (expect_info[31:24] !== INFO_REVISION || expect_info[23:16] !== 8'd40 || expect_info[15:8] !== 8'd32 ||
          expect_info[7:4] !== 4'd0 || expect_info[3:0] < 4'd2 || expect_info[3:0] > 4'd4)
        note_error($sformatf("INFO reads %08h, expected REVISION %02h in [31:24]", expect_info, INFO_REVISION));
    endtask

    // ---------------------------------------------------------------------------
    // Cases
    // ---------------------------------------------------------------------------

    task load_case(input string name);
      string folder;
      int    expected_rows;
      folder    = {"tests/cases/", name, "/"};
      case_name = name;
      phase     = {"loading case ", name};
      for (int word = 0; word < 7; word++) config_words[word] = '0;
      for (int index = 0; index < FORWARDS; index++) x0_values[index] = '0;
      $readmemh({folder, "config.hex"}, config_words);
      forwards     = int'(config_words[0]);
      steps        = int'(config_words[1]);
      paths        = int'(config_words[2]);
      row_count    = int'(config_words[3]);
      beat_total   = int'(config_words[4]);
      output_total = int'(config_words[5]);
      factors      = int'(config_words[6]);

      // Configuration consistent with the specification's schedule
      expected_rows = 0;
      for (int step = 0; step < steps; step++) expected_rows += forwards - step;
      if (forwards < 1 || forwards > FORWARDS || steps < 1 || steps > forwards)
        bench_fail($sformatf("case %s is missing or has N %0d and NUM_STEPS %0d", name, forwards, steps));
      if (row_count != expected_rows || beat_total != paths * steps || output_total != paths * expected_rows)
        bench_fail($sformatf("case %s: rows %0d, beats %0d, outputs %0d do not follow from N %0d, NUM_STEPS %0d, PATH_COUNT %0d",
                             name, row_count, beat_total, output_total, forwards, steps, paths));
      if (beat_total > MAX_BEATS || output_total > MAX_OUTPUTS)
        bench_fail($sformatf("case %s exceeds the bench's %0d beats or %0d outputs", name, MAX_BEATS, MAX_OUTPUTS));
      if (factors != int'(expect_info[3:0]))
        bench_fail($sformatf("case %s is made for %0d factors, the design has %0d", name, factors, expect_info[3:0]));

      $readmemh({folder, "x0.hex"}, x0_values);
      $readmemh({folder, "rows.hex"}, row_values, 0, row_count - 1);
      u_source.load({folder, "normals.hex"}, beat_total);
      u_sink.load({folder, "expected.hex"}, output_total, steps);

      // SAT_POINTS only gains bits during a run. An entry left at FF means a
      // short or missing file.
      for (int index = 0; index < MAX_OUTPUTS; index++) sat_after[index] = 8'hFF;
      $readmemh({folder, "saturation.hex"}, sat_after, 0, output_total - 1);
      for (int index = 0; index < output_total; index++) begin
        if ((32'(sat_after[index]) & ~MASK_SAT_POINTS) != 0 ||
            (index > 0 && (sat_after[index] & sat_after[index - 1]) != sat_after[index - 1]))
          bench_fail($sformatf("case %s: saturation.hex is short or holds %02h after %02h at beat %0d",
                               name, sat_after[index], (index > 0) ? sat_after[index - 1] : 8'h00, index));
      end
      sat_final = 32'(sat_after[output_total - 1]);

      // A stop lies after its start and at a path step's end, and every
      // path step's first beat has one. An entry left at FFFFFFFF means a
      // short or missing file.
      for (int index = 0; index < MAX_OUTPUTS; index++) pause_stops[index] = '1;
      $readmemh({folder, "pause_stops.hex"}, pause_stops, 0, output_total - 1);
      for (int index = 0; index < output_total; index++) begin
        bit step_first;
        step_first = index == 0 || u_sink.expected[index - 1][64];
        if (step_first ? (int'(pause_stops[index]) <= index || int'(pause_stops[index]) > output_total ||
                          !u_sink.expected[int'(pause_stops[index]) - 1][64])
                       : pause_stops[index] != '0)
          bench_fail($sformatf("case %s: pause_stops.hex is short or holds %08h at beat %0d",
                               name, pause_stops[index], index));
      end

      // First and last beat of the expected stream
      if (u_sink.expected[0][63:24] !== '0 || u_sink.expected[output_total - 1][64] !== 1'b1)
        bench_fail($sformatf("case %s: expected.hex does not start at path 0, step 0, forward 0 or end with tlast", name));
      $display("case %s: N %0d, NUM_STEPS %0d, PATH_COUNT %0d, %0d rows, %0d beats, %0d outputs, SAT_POINTS %02h",
               name, forwards, steps, paths, row_count, beat_total, output_total, sat_final);
    endtask

    task program_config();
      write_register(REG_NUM_FWD,    32'(forwards));
      write_register(REG_NUM_STEPS,  32'(steps));
      write_register(REG_PATH_COUNT, 32'(paths));
    endtask

    task program_x0();
      for (int index = 0; index < FORWARDS; index++)
        write_register(REG_X0 + 12'(4 * index), 32'(x0_values[index]));
    endtask

    task program_row(input int row, input logic [127:0] value);
      write_register(REG_LD_INDEX, 32'(row));
      for (int word = 0; word < 4; word++)
        write_register(REG_LD_DATA0 + 12'(4 * word), value[32 * word +: 32]);
      apb_write(REG_LD_CMD, LD_CMD_WRITE, 0);
    endtask

    task program_rows();
      for (int row = 0; row < row_count; row++) program_row(row, row_values[row]);
    endtask

    task program_case();
      program_config();
      program_x0();
      program_rows();
    endtask

    // Row read back through the window
    task read_row(input int row, output logic [127:0] value);
      logic [31:0] word_value;
      write_register(REG_LD_INDEX, 32'(row));
      apb_write(REG_LD_CMD, LD_CMD_READ, 0);
      for (int word = 0; word < 4; word++) begin
        apb_read(REG_LD_DATA0 + 12'(4 * word), word_value, 0);
        value[32 * word +: 32] = word_value;
        expect_ld_data[word]   = word_value;
      end
    endtask

    task expect_row(input int row, input logic [127:0] value, input string what);
      logic [127:0] found;
      read_row(row, found);
      if (found !== value)
        note_error($sformatf("%s: row %0d reads %032h, expected %032h", what, row, found, value));
    endtask

    // ---------------------------------------------------------------------------
    // Saturation status
    // ---------------------------------------------------------------------------

    // SAT_POINTS once the first `issued` forwards of the run have passed the pipeline
    function logic [31:0] sat_expected(input int issued);
      if (issued <= 0) return '0;
      if (issued > output_total) return sat_final;
      return 32'(sat_after[issued - 1]);
    endfunction

    function logic [31:0] saturated_bit(input logic [31:0] points);
      return (points != '0) ? STATUS_SATURATED : '0;
    endfunction

    // Issue has stopped after `issued` forwards and every one has passed the
    // pipeline: SAT_POINTS holds their points, and STATUS bit 5 follows it
    task expect_points_held(input logic [31:0] status, input int issued, input string what);
      logic [31:0] points;
      points = sat_expected(issued);
      expect_read(REG_SAT_POINTS, points,                         what);
      expect_read(REG_STATUS,     status | saturated_bit(points), what);
    endtask

    // No beat taken for `cycles` cycles in a row
    task wait_output_quiet(input int cycles, input string what);
      int seen;
      int quiet;
      int waited;
      seen   = u_sink.beats;
      quiet  = 0;
      waited = 0;
      while (quiet < cycles) begin
        @(posedge clk);
        waited++;
        if (u_sink.beats != seen) begin
          seen  = u_sink.beats;
          quiet = 0;
        end else begin
          quiet++;
        end
        if (waited > 20000)
          bench_fail($sformatf("%s: beats still leave after %0d cycles", what, waited));
      end
    endtask

    // Beat `index` of the run valid at the output port, held there by the sink
    task wait_beat_at_port(input int index, input string what);
      int waited;
      waited = 0;
      forever begin
        @(posedge clk);
        #(clk_period_ns / 4.0);
        if (u_sink.beats == index && m_axis_fwd_tvalid === 1'b1) break;
        waited++;
        if (waited > 20000)
          bench_fail($sformatf("%s: beat %0d never reached the port, %0d beats taken", what, index, u_sink.beats));
      end
      if ({m_axis_fwd_tlast, m_axis_fwd_tdata} !== u_sink.expected[index])
        note_error($sformatf("%s: the port holds %s, expected beat %0d %s", what,
                             describe({m_axis_fwd_tlast, m_axis_fwd_tdata}), index, describe(u_sink.expected[index])));
    endtask

    // A run with its normals held at the start: SAT_POINTS and STATUS bit 5
    // read 0 whatever the run before left. Then at each beat that adds points:
    // for the first such beat, the path steps before its own issue and drain,
    // and SAT_POINTS holds their points alone; the beat is held at the output
    // port, and a read then finds its points set; the output stays stalled
    // until every credit is taken, and SAT_POINTS holds the points of the
    // forwards issued. The run then goes to its end.
    task run_points(input string what);
      logic [31:0] previous;
      logic [31:0] points;
      int          turn;
      int          turn_first;
      bit          first;

      phase = {what, ": start with the normals held"};
      u_source.restart(0);
      u_sink.arm();
      apb_write(REG_CTRL, CTRL_RUN, 0);
      wait_clk(100);
      expect_read(REG_STATUS,     STATUS_RUNNING, phase);
      expect_read(REG_SAT_POINTS, 32'h0,          phase);

      previous   = '0;
      turn       = 0;
      turn_first = 0;
      first      = 1;
      for (int index = 0; index < output_total; index++) begin
        if (32'(sat_after[index]) != previous) begin
          phase = $sformatf("%s: beat %0d takes SAT_POINTS from %02h to %02h", what, index, previous, sat_after[index]);
          u_sink.take_limit = index;
          if (first) begin
            u_source.beat_limit = turn;
            u_source.enabled    = 1;
            wait_beats(turn_first, phase);
            wait_output_quiet(200, phase);
            if (u_sink.beats != turn_first)
              note_error($sformatf("%s: %0d beats left before the held normals beat, expected %0d", phase, u_sink.beats, turn_first));
            expect_points_held(STATUS_RUNNING, turn_first, {phase, ", the path steps before its own drained"});
            $display("%s: SAT_POINTS %02h with the %0d path steps before it issued", phase, sat_expected(turn_first), turn);
            u_source.beat_limit = -1;
            first = 0;
          end

          wait_beat_at_port(index, phase);
          apb_read(REG_SAT_POINTS, points, 0);
          if ((points & 32'(sat_after[index])) != 32'(sat_after[index]) || (points & ~sat_expected(index + OUT_DEPTH)) != '0)
            note_error($sformatf("%s: SAT_POINTS reads %02h with the beat at the port, expected %02h and at most %02h",
                                 phase, points, sat_after[index], sat_expected(index + OUT_DEPTH)));
          expect_read(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, {phase, ", the beat at the port"});

          wait_clk(200);
          expect_points_held(STATUS_RUNNING, index + OUT_DEPTH, {phase, ", every credit taken"});
          $display("%s: SAT_POINTS %02h with the beat at the port, %02h with %0d forwards issued",
                   phase, points, sat_expected(index + OUT_DEPTH), (index + OUT_DEPTH < output_total) ? index + OUT_DEPTH : output_total);
          previous = 32'(sat_after[index]);
        end
        if (u_sink.expected[index][64]) begin
          turn++;
          turn_first = index + 1;
        end
      end

      u_source.enabled  = 1;
      u_sink.take_limit = -1;
      finish_run(1, what);
    endtask

    // ---------------------------------------------------------------------------
    // Runs
    // ---------------------------------------------------------------------------

    // Generator reset, scoreboard from the case's first beat, then CTRL.run
    task start_run();
      u_source.restart(1);
      u_sink.arm();
      apb_write(REG_CTRL, CTRL_RUN, 0);
    endtask

    // Every beat bit-exact, done, counters, and nothing after the last beat
    task finish_run(input bit check_counters, input string what);
      logic [31:0] cycles;
      logic [31:0] stalls;
      int          taken;
      phase = what;
      wait_beats(output_total, what);
      wait_status(STATUS_IDLE, STATUS_IDLE, what);
      expect_read(REG_STATUS,     STATUS_IDLE | STATUS_DONE | saturated_bit(sat_final), what);
      expect_read(REG_CTRL,       ctrl_at_end,               what);
      expect_read(REG_PATHS_DONE, 32'(paths),                what);
      expect_read(REG_SAT_POINTS, sat_final,                 what);
      apb_read(REG_CYCLES, cycles, 0);
      apb_read(REG_STALLS, stalls, 0);
      if (check_counters && cycles - stalls != 32'(output_total))
        note_error($sformatf("%s: CYCLES %0d less STALLS %0d is not the %0d issues of the run",
                             what, cycles, stalls, output_total));
      taken = u_source.taken;
      if (taken != beat_total)
        note_error($sformatf("%s: %0d normals beats taken, the run has %0d", what, taken, beat_total));
      if (u_sink.paths_finished != paths)
        note_error($sformatf("%s: %0d paths finished at the output, expected %0d", what, u_sink.paths_finished, paths));
      wait_clk(64);
      if (u_source.taken != taken)
        note_error($sformatf("%s: normals beats taken after the run ended", what));
      u_sink.armed = 0;
      $display("%s: %0d beats bit-exact, CYCLES %0d, STALLS %0d", what, u_sink.beats, cycles, stalls);
    endtask

    // Beats delivered by an aborted run: whole path steps, each bit-exact
    function void check_whole_steps(input string what);
      if (u_sink.beats > 0 && u_sink.last_beat[64] !== 1'b1)
        note_error($sformatf("%s: the delivered stream ends inside a path step at %s",
                             what, describe(u_sink.last_beat)));
    endfunction

    // ---------------------------------------------------------------------------
    // Run: workload
    // ---------------------------------------------------------------------------

    // Full rate: tvalid high whenever a beat is left, tready always 1.
    // The window of cycles_per_update holds every beat from the first beat of
    // path 0's step 1 to the first beat of the last round (path PATH_COUNT-32 at
    // its last step). All 32 slots are active throughout, the generation change
    // and the one-forward turns at the end of the first generation included.
    task test_workload();
      int  first;
      int  last;
      real ratio;
      load_case("workload");
      if (paths < 2 * SLOTS)
        bench_fail("the workload needs two generations of 32 paths");
      program_case();
      u_source.gap_percent = 0;
      u_sink.ready_percent = 100;
      start_run();
      finish_run(1, "workload");

      first = -1;
      last  = -1;
      for (int index = 0; index < output_total; index++) begin
        if (first < 0 && beat_path(u_sink.expected[index]) == 0 && beat_step(u_sink.expected[index]) == 1)
          first = index;
        if (last < 0 && beat_path(u_sink.expected[index]) == paths - SLOTS && beat_step(u_sink.expected[index]) == steps - 1)
          last = index;
      end
      ratio = real'(u_sink.beat_cycle[last] - u_sink.beat_cycle[first]) / real'(last - first);
      $display("workload window: beats %0d to %0d, %0d cycles for %0d updates",
               first, last, u_sink.beat_cycle[last] - u_sink.beat_cycle[first], last - first);
      $display("FIGURE cycles_per_update %.4f", ratio);
      $display("FIGURE steady_from_ns %.1f", u_sink.beat_time[first]);
      $display("FIGURE steady_to_ns %.1f", u_sink.beat_time[last]);
      if (ratio > 1.0)
        note_error($sformatf("the workload takes %.4f cycles an update, above 1", ratio));
    endtask

    // ---------------------------------------------------------------------------
    // Run: stalls
    // ---------------------------------------------------------------------------

    // Random tvalid gaps and random tready, and tready held low for 64 cycles or
    // more inside a path step four times, so that the FIFO fills and the credits
    // run out.
    task test_stalls();
      load_case("stalls");
      program_case();
      u_source.gap_percent = 10 + random_below(50);
      u_sink.ready_percent = 30 + random_below(50);
      $display("stalls: tvalid gaps %0d%%, tready %0d%%", u_source.gap_percent, u_sink.ready_percent);
      start_run();
      fork
        finish_run(1, "stalls");
        for (int hold = 1; hold <= 4; hold++) begin
          while (u_sink.beats < hold * output_total / 5 || u_sink.last_beat[64]) @(posedge clk);
          u_sink.hold_cycles = 64 + random_below(96);
          $display("stalls: tready held low for %0d cycles after beat %0d", u_sink.hold_cycles, u_sink.beats);
        end
      join
    endtask

    // ---------------------------------------------------------------------------
    // Run: edges
    // ---------------------------------------------------------------------------

    // A start outside 1 <= N <= 40, 1 <= NUM_STEPS <= N sets error and issues nothing
    task refused_start(input int forward_count, input int step_count, input string what);
      longint ready_before;
      phase = what;
      write_register(REG_NUM_FWD,    32'(forward_count));
      write_register(REG_NUM_STEPS,  32'(step_count));
      write_register(REG_PATH_COUNT, 32'd1);
      u_source.restart(1);
      ready_before = u_source.ready_cycles;
      apb_write(REG_CTRL, CTRL_RUN, 0);
      expect_read(REG_STATUS, STATUS_IDLE | STATUS_ERROR, what);
      expect_read(REG_CTRL,   32'h0,                      what);
      wait_clk(200);
      expect_read(REG_STATUS, STATUS_IDLE | STATUS_ERROR, what);
      if (u_source.ready_cycles != ready_before || u_source.taken != 0)
        note_error($sformatf("%s: s_axis_nrm_tready rose after a refused start", what));
    endtask

    task test_edges();
      longint ready_before;

      phase = "Rows and X0 of edge_one stay for its run below";
      load_case("edge_one");
      program_x0();
      program_rows();

      refused_start(0,  1, "start with N = 0");
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_read(REG_STATUS, STATUS_IDLE, "clear while idle");
      refused_start(41, 1, "start with N = 41");
      refused_start(63, 1, "start with N = 63");
      refused_start(5,  0, "start with NUM_STEPS = 0");
      refused_start(5,  6, "start with NUM_STEPS > N");

      phase = "PATH_COUNT = 0 completes at once with done";
      write_register(REG_NUM_FWD,    32'd5);
      write_register(REG_NUM_STEPS,  32'd3);
      write_register(REG_PATH_COUNT, 32'd0);
      u_source.restart(1);
      ready_before = u_source.ready_cycles;
      apb_write(REG_CTRL, CTRL_RUN, 0);
      expect_read(REG_STATUS,     STATUS_IDLE | STATUS_DONE, "start with PATH_COUNT = 0");
      expect_read(REG_PATHS_DONE, 32'h0,                     "start with PATH_COUNT = 0");
      wait_clk(200);
      if (u_source.ready_cycles != ready_before)
        note_error("s_axis_nrm_tready rose in a run of PATH_COUNT = 0");

      phase = "N = 1, started with error still set from a refused start";
      refused_start(0, 1, "start with N = 0");
      program_config();
      start_run();
      finish_run(1, "edge_one");

      phase = "NUM_STEPS < N, PATH_COUNT 37";
      load_case("edge_short");
      program_case();
      start_run();
      finish_run(1, "edge_short");

      phase = "PATH_COUNT 3, with random stalls";
      load_case("edge_few");
      program_case();
      u_source.gap_percent = 30;
      u_sink.ready_percent = 60;
      start_run();
      finish_run(1, "edge_few");
    endtask

    // ---------------------------------------------------------------------------
    // Run: saturation
    // ---------------------------------------------------------------------------

    // Each point case clamps one point alone, extreme_n9 every point but N4,
    // and saturation every point. Each case ends with another event that
    // clears SAT_POINTS while idle, or with a refused write to it.
    function string saturation_case(input int index);
      case (index)
        0:       return "point_n1";
        1:       return "point_n5";
        2:       return "point_n6";
        3:       return "point_n10";
        4:       return "extreme_n9";
        default: return "saturation";
      endcase
    endfunction

    task test_saturation();
      string name;
      for (int c = 0; c < 6; c++) begin
        name = saturation_case(c);
        load_case(name);
        program_case();
        run_points(name);

        case (c)
          0: begin
            phase = "Clear while idle";
            apb_write(REG_CTRL, CTRL_CLEAR, 0);
            expect_read(REG_STATUS,     STATUS_IDLE, phase);
            expect_read(REG_SAT_POINTS, 32'h0,       phase);
          end
          1: begin
            refused_start(0, 1, "refused start after a run with points set");
            expect_read(REG_SAT_POINTS, 32'h0, "refused start after a run with points set");
          end
          2: begin
            phase = "Start with PATH_COUNT = 0 after a run with points set";
            write_register(REG_PATH_COUNT, 32'd0);
            apb_write(REG_CTRL, CTRL_RUN, 0);
            expect_read(REG_STATUS,     STATUS_IDLE | STATUS_DONE, phase);
            expect_read(REG_SAT_POINTS, 32'h0,                     phase);
          end
          3: begin
            phase = "rst_n alone after a run with points set";
            reset_pulse(1, 0, RESET_NS);
            wait_pclk(12);
            expect_read(REG_STATUS,     STATUS_IDLE, phase);
            expect_read(REG_SAT_POINTS, 32'h0,       phase);
          end
          4: begin
            write_refused(REG_SAT_POINTS, 32'h0, "write to SAT_POINTS with points set");
            expect_read(REG_STATUS, STATUS_IDLE | STATUS_DONE | STATUS_SATURATED, "write to SAT_POINTS with points set");
          end
          default: ;
        endcase
      end
    endtask

    // ---------------------------------------------------------------------------
    // Run: apb
    // ---------------------------------------------------------------------------

    // Protected registers while not idle: each write ends with PSLVERR and no effect
    task refuse_protected_writes(input string what);
      write_refused(REG_NUM_FWD,    32'd7,          what);
      write_refused(REG_NUM_STEPS,  32'd2,          what);
      write_refused(REG_PATH_COUNT, 32'd1000,       what);
      write_refused(REG_LD_INDEX,   32'd3,          what);
      for (int word = 0; word < 4; word++)
        write_refused(REG_LD_DATA0 + 12'(4 * word), 32'h5A5A_A5A5, what);
      write_refused(REG_X0,                          32'h00_1234, what);
      write_refused(REG_X0 + 12'(4 * (forwards / 2)), 32'h7F_FFFF, what);
      write_refused(REG_X0 + 12'(4 * (forwards - 1)), 32'h80_0000, what);
      apb_write(REG_LD_CMD, LD_CMD_WRITE, 1);
      apb_write(REG_LD_CMD, LD_CMD_READ,  1);
      apb_write(REG_LD_CMD, LD_CMD_WRITE | LD_CMD_READ, 1);
      check_registers(what);
    endtask

    task test_apb();
      logic [31:0]  value;
      logic [127:0] pattern;
      int           test_rows [10] = '{0, 1, 255, 256, 511, 512, 767, 768, 1022, 1023};
      logic [11:0]  unmapped  [8]  = '{12'h02C, 12'h044, 12'h0FC, 12'h1A0, 12'h200, 12'h7FC, 12'h800, 12'hFFC};
      logic [11:0]  read_only [6]  = '{REG_INFO, REG_STATUS, REG_PATHS_DONE, REG_CYCLES, REG_STALLS, REG_SAT_POINTS};
      int           paths_before;
      int           paths_after;

      phase = "Reset values";
      expect_read(REG_CTRL,       32'h0,       "reset value");
      expect_read(REG_STATUS,     STATUS_IDLE, "reset value");
      expect_read(REG_PATHS_DONE, 32'h0,       "reset value");
      expect_read(REG_CYCLES,     32'h0,       "reset value");
      expect_read(REG_STALLS,     32'h0,       "reset value");
      expect_read(REG_SAT_POINTS, 32'h0,       "reset value");
      check_registers("reset value");
      apb_read(REG_LD_CMD, value, 1);

      phase = "Fields: all ones read back masked";
      for (int word = 0; word < 4; word++) write_register(REG_LD_DATA0 + 12'(4 * word), 32'hFFFF_FFFF);
      write_register(REG_NUM_FWD,    32'hFFFF_FFFF);
      write_register(REG_NUM_STEPS,  32'hFFFF_FFFF);
      write_register(REG_PATH_COUNT, 32'hFFFF_FFFF);
      write_register(REG_LD_INDEX,   32'hFFFF_FFFF);
      for (int index = 0; index < FORWARDS; index++) write_register(REG_X0 + 12'(4 * index), 32'hFFFF_FFFF);
      check_registers("all ones written");

      phase = "Distinct values, so that every address reaches its own register";
      write_register(REG_NUM_FWD,    32'h0000_0015);
      write_register(REG_NUM_STEPS,  32'h0000_002A);
      write_register(REG_PATH_COUNT, 32'h0ABC_DEF1);
      write_register(REG_LD_INDEX,   32'h0000_0255);
      for (int word = 0; word < 4; word++)
        write_register(REG_LD_DATA0 + 12'(4 * word), 32'h1111_1111 * (word + 1) ^ 32'h8040_2010);
      for (int index = 0; index < FORWARDS; index++)
        write_register(REG_X0 + 12'(4 * index), 32'(index) * 32'h0004_1041 ^ 32'h00A5_5A00);
      check_registers("distinct values written");

      phase = "Address bits [1:0] are ignored";
      apb_write(REG_NUM_FWD + 12'h3, 32'h0000_0021, 0);
      model_write(REG_NUM_FWD, 32'h0000_0021);
      apb_read(REG_NUM_STEPS + 12'h2, value, 0);
      if (value !== expect_num_steps)
        note_error($sformatf("NUM_STEPS at offset %03h reads %08h", REG_NUM_STEPS + 12'h2, value));
      expect_read(REG_NUM_FWD, expect_num_fwd, "byte address bits ignored");

      phase = "Unmapped offsets, read-only registers and the write-only command";
      foreach (unmapped[index]) begin
        apb_read(unmapped[index], value, 1);
        apb_write(unmapped[index], 32'hFFFF_FFFF, 1);
      end
      foreach (read_only[index]) apb_write(read_only[index], 32'hFFFF_FFFF, 1);
      apb_read(REG_LD_CMD, value, 1);
      check_registers("after refused accesses");
      expect_read(REG_STATUS,     STATUS_IDLE, "after refused accesses");
      expect_read(REG_CTRL,       32'h0,       "after refused accesses");
      expect_read(REG_SAT_POINTS, 32'h0,       "after refused accesses");

      phase = "CTRL while idle: pause does nothing, clear only clears done and error";
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      expect_read(REG_STATUS, STATUS_IDLE, "CTRL.run = 0 while idle");
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_read(REG_STATUS, STATUS_IDLE, "CTRL.clear while idle");

      phase = "Loading window: one row in each macro half and at each macro edge";
      foreach (test_rows[index]) begin
        pattern = {16'h0000, 16'(test_rows[index] * 7 + 1), 32'(test_rows[index]) * 32'h0101_0101 ^ 32'hC3A5_0F96,
                   32'(test_rows[index]) ^ 32'h2468_ACE0, ~32'(test_rows[index])};
        program_row(test_rows[index], pattern);
      end
      foreach (test_rows[index]) begin
        pattern = {16'h0000, 16'(test_rows[index] * 7 + 1), 32'(test_rows[index]) * 32'h0101_0101 ^ 32'hC3A5_0F96,
                   32'(test_rows[index]) ^ 32'h2468_ACE0, ~32'(test_rows[index])};
        expect_row(test_rows[index], pattern, "window write and read");
      end

      phase = "LD_CMD with both bits writes the row and leaves the window";
      pattern = 128'h0000_1357_9BDF_0246_8ACE_FDB9_7531;
      for (int word = 0; word < 4; word++) write_register(REG_LD_DATA0 + 12'(4 * word), pattern[32 * word +: 32]);
      write_register(REG_LD_INDEX, 32'd511);
      apb_write(REG_LD_CMD, LD_CMD_WRITE | LD_CMD_READ, 0);
      check_registers("LD_CMD with both bits");
      for (int word = 0; word < 4; word++) write_register(REG_LD_DATA0 + 12'(4 * word), 32'h0);
      expect_row(511, pattern, "LD_CMD with both bits");

      phase = "A run with every protected access made while it runs";
      load_case("stalls");
      program_case();
      write_register(REG_LD_INDEX, 32'd5);
      for (int word = 0; word < 4; word++) write_register(REG_LD_DATA0 + 12'(4 * word), 32'hBAD0_0000 | 32'(word));
      u_source.gap_percent = 20;
      u_sink.ready_percent = 70;
      start_run();
      expect_read(REG_STATUS, STATUS_RUNNING, "while running");
      expect_read(REG_CTRL,   CTRL_RUN,       "while running");
      refuse_protected_writes("while running");
      apb_write(REG_CTRL, CTRL_RUN, 0);
      expect_read(REG_STATUS, STATUS_RUNNING, "CTRL.run = 1 while running");

      phase = "PATHS_DONE between the paths finished before and after the read";
      paths_before = u_sink.paths_finished;
      apb_read(REG_PATHS_DONE, value, 0);
      paths_after  = u_sink.paths_finished;
      if (int'(value) < paths_before || int'(value) > paths_after)
        note_error($sformatf("PATHS_DONE %0d while %0d to %0d paths had left the port", value, paths_before, paths_after));

      finish_run(1, "apb");
      expect_row(5, row_values[5], "row 5 after refused window commands");
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_read(REG_STATUS, STATUS_IDLE, "CTRL.clear after done");
    endtask

    // ---------------------------------------------------------------------------
    // Run: pause
    // ---------------------------------------------------------------------------

    task test_pause();
      int     delivered;
      int     pause_step;
      longint ready_before;

      load_case("pause");
      program_case();
      pause_step = (steps > 20) ? 20 : steps / 2;

      // The window points at the last row with other data, so that a window
      // write taken while not idle would change the run's output
      phase = "Window set for refused commands";
      write_register(REG_LD_INDEX, 32'(row_count - 1));
      for (int word = 0; word < 4; word++) write_register(REG_LD_DATA0 + 12'(4 * word), 32'hDEAD_0000 | 32'(word));
      start_run();

      // Resume while pausing: tready low holds the pause short of its boundary
      phase = "Resume while pausing";
      while (beat_step(u_sink.last_beat) < 2 || u_sink.last_beat[64]) @(posedge clk);
      u_sink.blocked = 1;
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      expect_read(REG_STATUS, STATUS_RUNNING, "pausing");
      expect_read(REG_CTRL,   32'h0,          "pausing");
      apb_write(REG_CTRL, CTRL_RUN, 0);
      expect_read(REG_CTRL,   CTRL_RUN,       "resumed while pausing");
      u_sink.blocked = 0;

      phase = "Pause at step 20, every protected write refused, resume to the end";
      while (beat_step(u_sink.last_beat) < pause_step) @(posedge clk);
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      wait_status(STATUS_PAUSED, STATUS_PAUSED, "pause");
      expect_read(REG_STATUS, STATUS_PAUSED, "paused");
      expect_read(REG_CTRL,   32'h0,         "paused");
      check_whole_steps("paused");
      delivered = u_sink.beats;
      $display("pause: paused after %0d beats at %s", delivered, describe(u_sink.last_beat));
      refuse_protected_writes("while paused");
      expect_read(REG_STATUS, STATUS_PAUSED, "paused after refused writes");
      if (u_sink.beats != delivered)
        note_error("beats left the port while paused");
      apb_write(REG_CTRL, CTRL_RUN, 0);
      finish_run(0, "pause and resume");

      phase = "Pause, then clear from paused to idle";
      start_run();
      wait_beats(output_total / 3, "pause before clear");
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      wait_status(STATUS_PAUSED, STATUS_PAUSED, "pause before clear");
      apb_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR, 0);
      expect_read(REG_STATUS, STATUS_IDLE, "clear with run while paused, clear wins");
      check_whole_steps("clear while paused");
      wait_clk(100);
      if (u_source.tvalid !== 1'b1)
        note_error("the generator holds no beat after the clear while paused");
      u_sink.armed = 0;
      $display("pause: cleared from paused after %0d beats", u_sink.beats);

      phase = "Clear in a stalled sweep: tready low until the credits run out";
      start_run();
      while (u_sink.beats < output_total / 4 || u_sink.last_beat[64]) @(posedge clk);
      u_sink.blocked = 1;
      wait_clk(200);
      delivered = u_sink.beats;
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_read(REG_STATUS, STATUS_RUNNING, "clear in a stalled sweep");
      wait_clk(100);
      expect_read(REG_STATUS, STATUS_RUNNING, "clear in a stalled sweep, tready still low");
      if (u_sink.beats != delivered)
        note_error("beats left the port while tready was low");
      u_sink.blocked = 0;
      wait_status(STATUS_IDLE, STATUS_IDLE, "clear in a stalled sweep");
      expect_read(REG_STATUS, STATUS_IDLE, "clear in a stalled sweep");
      check_whole_steps("clear in a stalled sweep");
      $display("pause: cleared in a stalled sweep after %0d beats, %0d after tready returned",
               u_sink.beats, u_sink.beats - delivered);

      phase = "The generator still holds a beat, which the idle port never takes";
      if (!(u_source.tvalid === 1'b1 && s_axis_nrm_tready === 1'b0))
        note_error("no normals beat is held at the port at the abort");
      ready_before = u_source.ready_cycles;
      wait_clk(100);
      if (u_source.ready_cycles != ready_before)
        note_error("s_axis_nrm_tready rose after the abort");
      u_sink.armed = 0;

      phase = "Generator reset, then a new run from its first normal";
      start_run();
      expect_read(REG_PATHS_DONE, 32'h0, "PATHS_DONE after a start");

      // Pause after the last issue, with its beats held in the FIFO: the run
      // completes while pausing and ends idle with done
      phase = "Pause after the last issue";
      while (u_sink.beats < output_total - 30) @(posedge clk);
      u_sink.blocked = 1;
      wait_clk(100);
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      expect_read(REG_STATUS, STATUS_RUNNING, "pause after the last issue");
      u_sink.blocked = 0;
      finish_run(0, "restart after the abort, paused at its end");

      // The same rules on the saturation case, whose runs clamp from their
      // second beat on: SAT_POINTS holds while paused or stalled, a clear
      // empties it once it takes effect, and a resume before then keeps it.
      phase = "Saturation case: paused, then a clear from paused";
      load_case("saturation");
      program_case();
      start_run();
      wait_beats(output_total / 3, phase);
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      wait_status(STATUS_PAUSED, STATUS_PAUSED, phase);
      expect_points_held(STATUS_PAUSED, u_sink.beats, "paused with points set");
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_read(REG_STATUS,     STATUS_IDLE, "clear while paused with points set");
      expect_read(REG_SAT_POINTS, 32'h0,       "clear while paused with points set");
      check_whole_steps("clear while paused with points set");
      u_sink.armed = 0;

      phase = "Saturation case: a clear in a stalled sweep takes effect at the abort";
      start_run();
      while (u_sink.beats < output_total / 4 || u_sink.last_beat[64]) @(posedge clk);
      u_sink.blocked = 1;
      wait_clk(200);
      delivered = u_sink.beats;
      expect_points_held(STATUS_RUNNING, delivered + OUT_DEPTH, "stalled sweep with points set");
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      wait_clk(100);
      expect_points_held(STATUS_RUNNING, delivered + OUT_DEPTH, "clear waiting in a stalled sweep");
      u_sink.blocked = 0;
      wait_status(STATUS_IDLE, STATUS_IDLE, phase);
      expect_read(REG_STATUS,     STATUS_IDLE, "clear in a stalled sweep with points set, after the abort");
      expect_read(REG_SAT_POINTS, 32'h0,       "clear in a stalled sweep with points set, after the abort");
      check_whole_steps("clear in a stalled sweep with points set");
      u_sink.armed = 0;

      phase = "Saturation case: a resume before the abort completes cancels the clear";
      start_run();
      while (u_sink.beats < output_total / 2 || u_sink.last_beat[64]) @(posedge clk);
      u_sink.blocked = 1;
      wait_clk(200);
      delivered = u_sink.beats;
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      apb_write(REG_CTRL, CTRL_RUN, 0);
      expect_read(REG_CTRL, CTRL_RUN, "resumed before the abort");
      expect_points_held(STATUS_RUNNING, delivered + OUT_DEPTH, "resumed before the abort");
      u_sink.blocked = 0;
      finish_run(0, "resumed before the abort, to the end of the run");

      phase = "Saturation case: a clear after the last issue, the run completes";
      start_run();
      while (u_sink.beats < output_total - 30) @(posedge clk);
      u_sink.blocked = 1;
      wait_clk(100);
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_points_held(STATUS_RUNNING, output_total, "clear after the last issue");
      u_sink.blocked = 0;
      finish_run(0, "clear after the last issue, completed with done");
    endtask

    // ---------------------------------------------------------------------------
    // Pause on saturation
    // ---------------------------------------------------------------------------

    // Stop of a start or resume at beat `from` with sat_pause set, from the
    // case's pause_stops.hex
    function int sat_stop(input int from);
      if (from >= output_total) return output_total;
      if (pause_stops[from] == '0) begin
        note_error($sformatf("beat %0d does not start a path step, so no run resumes there", from));
        return output_total;
      end
      return int'(pause_stops[from]);
    endfunction

    // Start with the generator reset and the scoreboard armed, by a CTRL value
    task start_run_with(input logic [31:0] ctrl_value);
      u_source.restart(1);
      u_sink.arm();
      apb_write(REG_CTRL, ctrl_value, 0);
    endtask

    // Paused with `stop` beats delivered, every one bit-exact: STATUS paused
    // with saturated, CTRL with run 0 and sat_pause as `ctrl_value` has it,
    // SAT_POINTS of the forwards issued, and no beat while paused
    task expect_paused(input int stop, input logic [31:0] ctrl_value, input string what);
      int delivered;
      wait_status(STATUS_PAUSED, STATUS_PAUSED, what);
      delivered = u_sink.beats;
      if (delivered != stop)
        note_error($sformatf("%s: paused after %0d beats, expected %0d", what, delivered, stop));
      check_whole_steps(what);
      expect_read(REG_STATUS,     STATUS_PAUSED | saturated_bit(sat_expected(stop)), what);
      expect_read(REG_CTRL,       ctrl_value & CTRL_SAT_PAUSE,                       what);
      expect_read(REG_SAT_POINTS, sat_expected(stop),                                what);
      wait_clk(40);
      if (u_sink.beats != delivered)
        note_error($sformatf("%s: beats left the port while paused", what));
      $display("%s: paused after %0d beats, SAT_POINTS %02h", what, delivered, sat_expected(stop));
    endtask

    // A run of the case with sat_pause set from its start. Each pause on
    // saturation falls where the model puts it, and a resume with
    // `resume_value` follows; a resume without sat_pause runs to the end.
    task run_sat_pauses(input string name, input logic [31:0] resume_value);
      int from;
      int stop;
      int pauses;
      load_case(name);
      program_case();
      phase       = {name, ": started with sat_pause"};
      ctrl_at_end = CTRL_SAT_PAUSE;
      start_run_with(CTRL_RUN | CTRL_SAT_PAUSE);
      from   = 0;
      pauses = 0;
      forever begin
        stop = sat_stop(from);
        if (stop >= output_total) break;
        phase = $sformatf("%s: pause %0d, resumed at beat %0d", name, pauses + 1, from);
        expect_paused(stop, CTRL_SAT_PAUSE, phase);
        pauses++;
        apb_write(REG_CTRL, resume_value, 0);
        ctrl_at_end = resume_value & CTRL_SAT_PAUSE;
        from = (resume_value & CTRL_SAT_PAUSE) != '0 ? stop : output_total;
      end
      finish_run(0, {name, " with sat_pause"});
      $display("sat_pause: case %s paused %0d times on saturation, resumed with CTRL %08h, ended with done",
               name, pauses, resume_value);
    endtask

    // A CTRL write that reaches the engine while it runs at full rate with
    // one-forward path steps, each of which clamps. The engine leaves running
    // in the cycle after the write acts and stops issue after that cycle's
    // turn, so the beats delivered lie within the beats taken from the
    // write's start and from its completion, each plus the issue-to-port
    // latency; a clear then aborts to idle and the others pause.
    task write_in_clamps(input logic [31:0] ctrl_value, input string what, output int stop);
      int beats_at_start;
      int beats_at_end;
      phase          = what;
      beats_at_start = u_sink.beats;
      apb_write(REG_CTRL, ctrl_value, 0);
      beats_at_end   = u_sink.beats;
      if ((ctrl_value & CTRL_CLEAR) != '0)
        wait_status(STATUS_IDLE, STATUS_IDLE, what);
      else
        wait_status(STATUS_PAUSED, STATUS_PAUSED, what);
      stop = u_sink.beats;
      if (stop < beats_at_start + ISSUE_TO_TAKEN || stop > beats_at_end + ISSUE_TO_TAKEN + 1)
        note_error($sformatf("%s: issue stopped after %0d beats, outside %0d to %0d from the write",
                             what, stop, beats_at_start + ISSUE_TO_TAKEN, beats_at_end + ISSUE_TO_TAKEN + 1));
      check_whole_steps(what);
      $display("sat_meets: %s: CTRL %08h, stop after %0d beats, %0d and %0d beats taken at the write's start and end",
               what, ctrl_value, stop, beats_at_start, beats_at_end);
    endtask

    // A CTRL write while pausing, in the cycles in which the forwards issued
    // before the pause clamp: the first beat of the resumed path steps, taken
    // 29 cycles after its issue, starts the write, which reaches the engine
    // within the clamps of the 26 forwards issued after that one.
    task write_in_pausing_clamps(input int from, input logic [31:0] ctrl_value, input string what);
      phase = what;
      apb_write(REG_CTRL, CTRL_RUN | CTRL_SAT_PAUSE, 0);
      wait_beats(from + 1, what);
      apb_write(REG_CTRL, ctrl_value, 0);
    endtask

    // Register and reset behaviour of sat_pause, then each case of the
    // saturation run with sat_pause set
    task test_sat_pause();
      phase = "CTRL bit 2 read back while idle";
      ctrl_at_end = '0;
      expect_read(REG_CTRL, 32'h0, "sat_pause after reset");
      apb_write(REG_CTRL, CTRL_SAT_PAUSE, 0);
      expect_read(REG_CTRL,   CTRL_SAT_PAUSE, "sat_pause written with run 0 while idle");
      expect_read(REG_STATUS, STATUS_IDLE,    "sat_pause written with run 0 while idle");
      apb_write(REG_CTRL, 32'hFFFF_FFF8, 0);
      expect_read(REG_CTRL, 32'h0, "CTRL written FFFFFFF8");
      apb_write(REG_CTRL, 32'hFFFF_FFFC, 0);
      expect_read(REG_CTRL, CTRL_SAT_PAUSE, "CTRL written FFFFFFFC");
      apb_write(REG_CTRL, CTRL_CLEAR, 0);
      expect_read(REG_CTRL, 32'h0, "clear with sat_pause 0 while idle");
      apb_write(REG_CTRL, CTRL_RUN | CTRL_CLEAR | CTRL_SAT_PAUSE, 0);
      expect_read(REG_CTRL,   CTRL_SAT_PAUSE, "run, clear and sat_pause while idle, clear wins");
      expect_read(REG_STATUS, STATUS_IDLE,    "run, clear and sat_pause while idle, clear wins");

      phase = "sat_pause through apb_presetn alone, then rst_n alone";
      reset_pulse(0, 1, RESET_NS);
      wait_pclk(12);
      expect_read(REG_CTRL, CTRL_SAT_PAUSE, "sat_pause after apb_presetn alone");
      reset_pulse(1, 0, RESET_NS);
      wait_pclk(12);
      expect_read(REG_CTRL, 32'h0, "sat_pause after rst_n alone");

      // Each pause on saturation where the model puts it. The N = 1 cases
      // clamp in the last forward of a path step, and pause_n1 and pause_n10
      // clamp while pausing; every case ends with done, sparse_n10 after a
      // resume that meets no further clamp and the others with a pause request
      // that completion overrides.
      run_sat_pauses("point_n1",   CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("point_n5",   CTRL_RUN);
      run_sat_pauses("point_n6",   CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("point_n10",  CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("extreme_n9", CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("sparse_n10", CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("pause_n1",   CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("pause_n10",  CTRL_RUN | CTRL_SAT_PAUSE);
      run_sat_pauses("saturation", CTRL_RUN | CTRL_SAT_PAUSE);
    endtask

    // CTRL writes that meet clamps in the same cycle, on cases whose every
    // path step has one forward and clamps
    task test_sat_meets();
      int stop;
      int from;

      // N1 clamps in every cycle while the run goes at full rate
      load_case("pause_n1");
      program_case();
      phase = "pause_n1 started without sat_pause";
      ctrl_at_end = '0;
      start_run_with(CTRL_RUN);
      wait_beats(20, phase);
      expect_read(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, "running through clamps without sat_pause");
      expect_read(REG_CTRL,   CTRL_RUN,                          "running through clamps without sat_pause");

      write_in_clamps(CTRL_RUN | CTRL_SAT_PAUSE, "sat_pause set by a write with run 1 during the run", stop);
      expect_paused(stop, CTRL_SAT_PAUSE, "paused by the clamp in the cycle that sat_pause was set");

      phase = "resume without sat_pause runs on through the clamps";
      apb_write(REG_CTRL, CTRL_RUN, 0);
      wait_beats(stop + 60, phase);
      expect_read(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, phase);
      expect_read(REG_CTRL,   CTRL_RUN,                          phase);

      write_in_clamps(CTRL_SAT_PAUSE, "host pause with sat_pause in the cycle of a clamp", stop);
      expect_paused(stop, CTRL_SAT_PAUSE, "paused by a host pause in the cycle of a clamp");

      phase = "resume with sat_pause: the first clamp pauses";
      from = stop;
      apb_write(REG_CTRL, CTRL_RUN | CTRL_SAT_PAUSE, 0);
      expect_paused(sat_stop(from), CTRL_SAT_PAUSE, phase);

      phase = "writes with run 0 while paused change sat_pause alone";
      apb_write(REG_CTRL, CTRL_PAUSE, 0);
      expect_read(REG_CTRL,   32'h0,                             phase);
      expect_read(REG_STATUS, STATUS_PAUSED | STATUS_SATURATED, phase);
      apb_write(REG_CTRL, CTRL_SAT_PAUSE, 0);
      expect_read(REG_CTRL,   CTRL_SAT_PAUSE,                    phase);
      expect_read(REG_STATUS, STATUS_PAUSED | STATUS_SATURATED, phase);

      phase = "resume with sat_pause again";
      from = sat_stop(from);
      apb_write(REG_CTRL, CTRL_RUN | CTRL_SAT_PAUSE, 0);
      expect_paused(sat_stop(from), CTRL_SAT_PAUSE, phase);

      phase = "resume without sat_pause, then a clear with sat_pause in the cycle of a clamp";
      from = sat_stop(from);
      apb_write(REG_CTRL, CTRL_RUN, 0);
      wait_beats(from + 30, phase);
      write_in_clamps(CTRL_CLEAR | CTRL_SAT_PAUSE, "clear with sat_pause in the cycle of a clamp", stop);
      expect_read(REG_STATUS,     STATUS_IDLE,    "aborted by a clear in the cycle of a clamp");
      expect_read(REG_SAT_POINTS, 32'h0,          "aborted by a clear in the cycle of a clamp");
      expect_read(REG_CTRL,       CTRL_SAT_PAUSE, "aborted by a clear in the cycle of a clamp");
      u_sink.armed = 0;

      // N10 clamps 25 cycles after issue, so the 27 forwards issued up to the
      // pause clamp in the 26 cycles after it, while pausing
      load_case("pause_n10");
      program_case();
      phase = "pause_n10 started with sat_pause";
      ctrl_at_end = CTRL_SAT_PAUSE;
      start_run_with(CTRL_RUN | CTRL_SAT_PAUSE);
      expect_paused(sat_stop(0), CTRL_SAT_PAUSE, phase);
      from = sat_stop(0);

      write_in_pausing_clamps(from, CTRL_RUN | CTRL_SAT_PAUSE, "resume in the cycle of a clamp while pausing");
      expect_paused(sat_stop(from) + 1, CTRL_SAT_PAUSE,
                    "resumed in the cycle of a clamp: one more path step, paused by the next cycle's clamp");
      from = sat_stop(from) + 1;

      write_in_pausing_clamps(from, CTRL_SAT_PAUSE, "host pause in the cycle of a clamp while pausing");
      expect_paused(sat_stop(from), CTRL_SAT_PAUSE, "host pause in the cycle of a clamp while pausing");
      from = sat_stop(from);

      write_in_pausing_clamps(from, CTRL_RUN, "resume without sat_pause in the cycle of a clamp while pausing");
      phase = "resumed without sat_pause while pausing: no pause on the clamps that follow";
      wait_beats(sat_stop(from) + 30, phase);
      expect_read(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, phase);
      expect_read(REG_CTRL,   CTRL_RUN,                          phase);
      apb_write(REG_CTRL, CTRL_SAT_PAUSE, 0);
      wait_status(STATUS_PAUSED, STATUS_PAUSED, "host pause");
      from = u_sink.beats;

      // STATUS while pausing on saturation: tready low holds the pause
      phase = "STATUS while pausing on saturation";
      u_sink.blocked = 1;
      apb_write(REG_CTRL, CTRL_RUN | CTRL_SAT_PAUSE, 0);
      wait_clk(200);
      expect_read(REG_STATUS, STATUS_RUNNING | STATUS_SATURATED, phase);
      expect_read(REG_CTRL,   CTRL_SAT_PAUSE,                    phase);
      u_sink.blocked = 0;
      expect_paused(sat_stop(from), CTRL_SAT_PAUSE, "paused on saturation after tready returned");
      from = sat_stop(from);

      write_in_pausing_clamps(from, CTRL_CLEAR | CTRL_SAT_PAUSE, "clear in the cycle of a clamp while pausing");
      wait_status(STATUS_IDLE, STATUS_IDLE, "clear in the cycle of a clamp while pausing");
      if (u_sink.beats != sat_stop(from))
        note_error($sformatf("clear while pausing: %0d beats delivered, expected %0d", u_sink.beats, sat_stop(from)));
      check_whole_steps("clear in the cycle of a clamp while pausing");
      expect_read(REG_STATUS,     STATUS_IDLE,    "aborted by a clear while pausing");
      expect_read(REG_SAT_POINTS, 32'h0,          "aborted by a clear while pausing");
      expect_read(REG_CTRL,       CTRL_SAT_PAUSE, "aborted by a clear while pausing");
      u_sink.armed = 0;

      // A start writes sat_pause as every CTRL write does
      phase = "a new run started with sat_pause, resumed without it";
      start_run_with(CTRL_RUN | CTRL_SAT_PAUSE);
      expect_paused(sat_stop(0), CTRL_SAT_PAUSE, phase);
      apb_write(REG_CTRL, CTRL_RUN, 0);
      ctrl_at_end = '0;
      finish_run(0, "pause_n10 resumed without sat_pause to the end");
    endtask

    // ---------------------------------------------------------------------------
    // Run: resets
    // ---------------------------------------------------------------------------

    // An access started in the first apb_pclk cycle after the reset ends. It
    // takes at most 3 cycles with its setup, and 3 more where the APB slave
    // leaves its own reset first.
    task first_access_refused(input string what, input bit with_apb);
      apb_write(REG_NUM_FWD, 32'd3, 1);
      if (u_apb.cycles > (with_apb ? 5 : 2))
        note_error($sformatf("%s: the refused access took %0d cycles after its setup", what, u_apb.cycles));
      wait_pclk(8);
      expect_read(REG_NUM_FWD, expect_num_fwd, what);
    endtask

    // An access whose setup cycle is the sixth after rst_n rises is served
    task sixth_access_served(input string what);
      wait_pclk(5);
      write_register(REG_NUM_FWD, 32'd5);
      expect_read(REG_NUM_FWD, 32'd5, what);
    endtask

    // No run, no error and no late register write after a reset
    task check_quiet(input string what);
      longint ready_before;
      ready_before = u_source.ready_cycles;
      expect_read(REG_STATUS, STATUS_IDLE, what);
      expect_read(REG_CTRL,   32'h0,       what);
      wait_clk(100);
      if (u_source.ready_cycles != ready_before)
        note_error($sformatf("%s: s_axis_nrm_tready rose after the reset", what));
      expect_read(REG_STATUS, STATUS_IDLE, what);
    endtask

    // A reset in cycle k of an access. An APB reset also resets the master, which drops the access.
    task reset_in_access(input bit core, input bit apb, input int cycle,
                                   input bit write, input logic [11:0] address, input logic [31:0] data);
      fork
        u_apb.transfer(write, address, data, -1, 0, '0, $sformatf("reset in cycle %0d of an access", cycle));
        begin
          @(posedge apb_pclk);
          repeat (cycle) @(posedge apb_pclk);
          random_phase();
          if (apb) u_apb.abandon = 1;
          reset_pulse(core, apb, RESET_NS);
        end
      join
      u_apb.abandon = 0;

      // In flight when the core reset reaches apb_pclk (third edge at the
      // latest): PSLVERR within 3 cycles. The window check allows one edge
      // for the sub-cycle phase.
      if (core && u_apb.completed) begin
        if (u_apb.complete_time > core_reset_start + 7 * pclk_period_ns)
          note_error($sformatf("an access in flight at a core reset completed %.1f ns after rst_n fell",
                               u_apb.complete_time - core_reset_start));
        else if (u_apb.complete_time > core_reset_start + 5 * pclk_period_ns && u_apb.slave_error !== 1'b1)
          note_error($sformatf("an access in flight at a core reset completed %.1f ns after rst_n fell without PSLVERR",
                               u_apb.complete_time - core_reset_start));
      end
    endtask

    task test_resets();
      logic [31:0] value;
      logic [31:0] old_value;

      phase = "Both resets at power-up, then an access in the first cycle after";
      first_access_refused("power-up reset, access in the first cycle", 1);
      read_info();
      check_registers("after the power-up reset");
      check_quiet("after the power-up reset");

      load_case("edge_short");
      program_case();

      phase = "rst_n alone while idle, an access inside it and one in the first cycle after";
      random_phase();
      fork
        reset_pulse(1, 0, RESET_NS);
        begin
          wait_pclk(3);
          u_apb.transfer(0, REG_NUM_FWD, '0, 1, 1, '0, "access in the core reset");
          if (u_apb.cycles > 2)
            note_error($sformatf("an access in the core reset completed after %0d cycles, not at once", u_apb.cycles));
        end
      join
      first_access_refused("rst_n alone while idle", 0);
      check_registers("after rst_n alone while idle");
      check_quiet("after rst_n alone while idle");
      random_phase();
      reset_pulse(1, 0, RESET_NS);
      sixth_access_served("access in the sixth cycle after rst_n");

      phase = "rst_n alone in mid-run: the run is lost, the registers reset";
      program_config();
      program_x0();
      start_run();
      wait_beats(output_total / 3, "before rst_n in mid-run");
      random_phase();
      reset_pulse(1, 0, RESET_NS);
      first_access_refused("rst_n alone in mid-run", 0);
      check_quiet("after rst_n alone in mid-run");
      check_registers("after rst_n alone in mid-run");

      phase = "A new run on the rows loaded before the reset";
      program_config();
      program_x0();
      start_run();
      finish_run(1, "run after rst_n");

      phase = "rst_n in each cycle of a register write and of a start";
      for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) begin
        reset_in_access(1, 0, cycle, 1, REG_NUM_FWD, 32'(cycle + 1));
        wait_pclk(8);
        expect_read(REG_NUM_FWD, 32'h0, $sformatf("rst_n in cycle %0d of a NUM_FWD write", cycle));
        check_quiet($sformatf("rst_n in cycle %0d of a NUM_FWD write", cycle));

        program_config();
        u_source.restart(1);
        u_sink.arm();
        reset_in_access(1, 0, cycle, 1, REG_CTRL, CTRL_RUN);
        wait_pclk(8);
        expect_read(REG_NUM_FWD, 32'h0, $sformatf("rst_n in cycle %0d of a start", cycle));
        check_quiet($sformatf("rst_n in cycle %0d of a start", cycle));
      end

      phase = "apb_presetn alone while idle, with an access held through it";
      program_config();
      program_x0();
      write_register(REG_LD_INDEX, 32'd17);
      reset_in_access(0, 1, 1, 0, REG_NUM_STEPS, '0);
      expect_read(REG_NUM_FWD, expect_num_fwd, "apb_presetn alone while idle, access in the first cycle");
      check_registers("after apb_presetn alone while idle");
      check_quiet("after apb_presetn alone while idle");

      phase = "apb_presetn alone in mid-run: the run goes on bit-exact";
      start_run();
      wait_beats(output_total / 3, "before apb_presetn in mid-run");
      random_phase();
      reset_pulse(0, 1, RESET_NS);
      expect_read(REG_STATUS, STATUS_RUNNING, "apb_presetn alone in mid-run, access in the first cycle");
      finish_run(1, "run through apb_presetn");
      check_registers("after apb_presetn alone in mid-run");

      phase = "apb_presetn in each cycle of a register write and of a start";
      for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) begin
        apb_read(REG_PATH_COUNT, old_value, 0);
        reset_in_access(0, 1, cycle, 1, REG_PATH_COUNT, old_value + 1);
        wait_pclk(8);
        apb_read(REG_PATH_COUNT, value, 0);
        if (value !== old_value && value !== old_value + 1)
          note_error($sformatf("apb_presetn in cycle %0d of a write: PATH_COUNT %08h, written %08h over %08h",
                               cycle, value, old_value + 1, old_value));
        wait_pclk(40);
        expect_read(REG_PATH_COUNT, value, $sformatf("apb_presetn in cycle %0d of a write, later", cycle));
        model_write(REG_PATH_COUNT, value);
        write_register(REG_PATH_COUNT, 32'(paths));

        apb_write(REG_CTRL, CTRL_CLEAR, 0);
        u_source.restart(1);
        u_sink.arm();
        ready_seen = 0;
        reset_in_access(0, 1, cycle, 1, REG_CTRL, CTRL_RUN);
        wait_clk(200);
        if (ready_seen) begin
          if (first_ready_time > last_release)
            note_error($sformatf("apb_presetn in cycle %0d of a start: the run started %.1f ns after the reset ended",
                                 cycle, first_ready_time - last_release));
          finish_run(1, $sformatf("start in apb_presetn cycle %0d", cycle));
        end else begin
          check_quiet($sformatf("apb_presetn in cycle %0d of a start, not started", cycle));
          u_sink.armed = 0;
        end
      end

      phase = "Both resets while idle, in mid-run and in each cycle of a write";
      random_phase();
      reset_pulse(1, 1, RESET_NS);
      first_access_refused("both resets while idle", 1);
      check_registers("after both resets while idle");

      program_config();
      program_x0();
      start_run();
      wait_beats(output_total / 2, "before both resets in mid-run");
      random_phase();
      reset_pulse(1, 1, RESET_NS);
      first_access_refused("both resets in mid-run", 1);
      check_quiet("after both resets in mid-run");
      check_registers("after both resets in mid-run");

      for (int cycle = 0; cycle < ACCESS_CYCLES; cycle++) begin
        reset_in_access(1, 1, cycle, 1, REG_NUM_FWD, 32'(cycle + 1));
        wait_pclk(8);
        expect_read(REG_NUM_FWD, 32'h0, $sformatf("both resets in cycle %0d of a write", cycle));
      end

      program_config();
      program_x0();
      start_run();
      finish_run(1, "run after both resets");
    endtask

  endclass

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    real           watchdog_ns;
    test_sequences sequences;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.06667;
    if (!$value$plusargs("apb_period_ns=%f", pclk_period_ns)) pclk_period_ns = 4.0;
    random_state = next_random(32'(seed) * 32'h9E37_79B9);
    u_source.random_state = next_random(random_state ^ 32'h0000_5A5A);
    u_sink.random_state   = next_random(random_state ^ 32'h00A5_A500);
    u_apb.period_ns       = pclk_period_ns;
    sequences = new();
    sequences.model_reset();

    // Clocks, asynchronous to each other
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_period_ns * 0.37);
        forever #(pclk_period_ns / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none

    // Watchdog
    case (test_name)
      "workload": watchdog_ns = 1_000_000.0;
      "resets":   watchdog_ns =   600_000.0;
      "sat_pause": watchdog_ns =  800_000.0;
      default:    watchdog_ns =   400_000.0;
    endcase
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) $display("watchdog at %.0f ns", watchdog_ns);
    fork
      begin
        #(watchdog_ns);
        bench_fail($sformatf("watchdog: run %s still going after %.0f ns", test_name, watchdog_ns));
      end
    join_none

    // Both resets at power-up, at the specification's minimum length
    $display("run %s, seed %0d, clk %.5f ns, apb_pclk %.3f ns", test_name, seed, clk_period_ns, pclk_period_ns);
    sequences.reset_pulse(1, 1, RESET_NS);
    u_apb.checking  = 1;
    u_sink.checking = 1;

    // The first access of the resets run falls in the first cycle after the reset
    if (test_name != "resets") begin
      sequences.wait_pclk(12);
      sequences.read_info();
    end

    case (test_name)
      "workload":   sequences.test_workload();
      "stalls":     sequences.test_stalls();
      "edges":      sequences.test_edges();
      "saturation": sequences.test_saturation();
      "apb":        sequences.test_apb();
      "pause":      sequences.test_pause();
      "resets":     sequences.test_resets();
      "sat_pause":  sequences.test_sat_pause();
      "sat_meets":  sequences.test_sat_meets();
      default:      bench_fail($sformatf("unknown run %s", test_name));
    endcase

    sequences.wait_clk(32);
    $display("run %s: %0d APB accesses, the longest %0d cycles", test_name, u_apb.accesses, u_apb.longest);
    if (total_errors() != 0)
      bench_fail($sformatf("%0d errors", total_errors()));
    $display("BENCH PASS");
    $finish;
  end

endmodule
