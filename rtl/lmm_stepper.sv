// ---------------------------------------------------------------------------
// lmm_stepper.sv: forward-rate path stepper, top level
// ---------------------------------------------------------------------------

// MAX_FORWARDS chooses the part: 40 for lmm_stepper, 60 for lmm_stepper_f60.
// The loading rows, the loading and state macros and the widths of the row
// index follow from it. SRAM_CLOCK_GATES puts a clock gate ahead of each
// SRAM clock pin, opened by that port's access (lmm_stepper_f60 from its
// power revision); the 40-forward parts keep it off.
module lmm_stepper
  import lmm_pkg::*;
#(
  parameter int MAX_FORWARDS     = 40,
  parameter bit SRAM_CLOCK_GATES = 1'b0,
  localparam int ROW_BITS        = row_bits(MAX_FORWARDS)
)
(
  input  logic        clk,
  input  logic        rst_n,

  // Normals stream
  input  logic [63:0] s_axis_nrm_tdata,
  input  logic        s_axis_nrm_tvalid,
  output logic        s_axis_nrm_tready,

  // Updated log-forwards stream
  output logic [63:0] m_axis_fwd_tdata,
  output logic        m_axis_fwd_tvalid,
  output logic        m_axis_fwd_tlast,
  input  logic        m_axis_fwd_tready,

  // APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan, stitched in the layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The accumulators stay below 64 * 2^34 in magnitude for up to 60
  // forwards, so 41 bits carry A exactly from the predictor to the corrector
  localparam int ACCUM_CARRIED = 41;

  typedef logic signed [ACCUM_CARRIED-1:0] accum_carried_t;
  typedef accum_carried_t [NUM_FACTORS-1:0] accum_carried_vec_t;

  // Fields beside the units
  typedef struct packed {
    tag_t         tag;
    normal_vec_t  z;
    lfwd_t        x;
    lfwd_t        h;
    loading_vec_t l;
  } fields_t;

  typedef struct packed {
    fields_t  fields;
    accrual_t t;
  } predictor_fields_t;

  typedef struct packed {
    fields_t            fields;
    accrual_t           t;
    accum_carried_vec_t a;
  } update_fields_t;

  typedef struct packed {
    fields_t            fields;
    accum_carried_vec_t a;
  } corrector_fields_t;

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst;
  logic core_handshake_rst;
  logic apb_rst;
  logic apb_core_rst;
  logic apb_handshake_rst;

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

  // ---------------------------------------------------------------------------
  // APB slave and register file
  // ---------------------------------------------------------------------------

  logic         req_toggle;
  logic [11:2]  req_addr;
  logic         req_write;
  logic [31:0]  req_wdata;
  logic         ack_toggle;
  logic [31:0]  ack_rdata;
  logic         ack_error;

  logic         cmd_run;
  logic         cmd_pause;
  logic         sat_pause;
  logic         cmd_clear;
  logic [5:0]   num_fwd;
  logic [5:0]   num_steps;
  logic [27:0]  path_count;
  logic         run_bit;
  logic         running;
  logic         paused;
  logic         idle;
  logic         done;
  logic         error;
  logic [27:0]  paths_done;
  logic [31:0]  cycles;
  logic [31:0]  stalls;
  logic [5:0]   sat_events;
  logic [5:0]   sat_points;

  logic         ld_write;
  logic         ld_read;
  logic [ROW_BITS-1:0] ld_index;
  logic [127:0] ld_wdata;
  logic [127:0] ld_rdata;
  logic         ld_done;

  logic         x0_write;
  logic [5:0]   x0_index;
  lfwd_t        x0_wdata;
  lfwd_t        x0_rdata;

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

  lmm_regs #(
    .MAX_FORWARDS (MAX_FORWARDS)
  ) u_regs (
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
    .sat_pause     (sat_pause),
    .cmd_clear     (cmd_clear),
    .num_fwd       (num_fwd),
    .num_steps     (num_steps),
    .path_count    (path_count),
    .run_bit       (run_bit),
    .running       (running),
    .paused        (paused),
    .idle          (idle),
    .done          (done),
    .error         (error),
    .paths_done    (paths_done),
    .cycles        (cycles),
    .stalls        (stalls),
    .sat_points    (sat_points),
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

  // ---------------------------------------------------------------------------
  // Scheduler and normals input, cycle 0
  // ---------------------------------------------------------------------------

  logic        in_run_next;
  logic        nrm_valid;
  normal_vec_t nrm_z;
  logic        nrm_pop;
  logic        busy_clear;
  logic [4:0]  busy_clear_slot;
  logic        credit_return;
  logic        path_done;

  logic        issue_valid;
  tag_t        issue_tag;
  logic [ROW_BITS-1:0] issue_row;
  normal_vec_t issue_z;

  lmm_nrm_in u_nrm_in (
    .clk               (clk),
    .rst               (core_rst),
    .in_run_next       (in_run_next),
    .num_steps         (num_steps),
    .path_count        (path_count),
    .s_axis_nrm_tdata  (s_axis_nrm_tdata),
    .s_axis_nrm_tvalid (s_axis_nrm_tvalid),
    .s_axis_nrm_tready (s_axis_nrm_tready),
    .nrm_valid         (nrm_valid),
    .nrm_z             (nrm_z),
    .nrm_pop           (nrm_pop)
  );

  lmm_sched #(
    .MAX_FORWARDS (MAX_FORWARDS)
  ) u_sched (
    .clk             (clk),
    .rst             (core_rst),
    .cmd_run         (cmd_run),
    .cmd_pause       (cmd_pause),
    .sat_pause       (sat_pause),
    .cmd_clear       (cmd_clear),
    .num_fwd         (num_fwd),
    .num_steps       (num_steps),
    .path_count      (path_count),
    .run_bit         (run_bit),
    .running         (running),
    .paused          (paused),
    .idle            (idle),
    .done            (done),
    .error           (error),
    .paths_done      (paths_done),
    .cycles          (cycles),
    .stalls          (stalls),
    .sat_events      (sat_events),
    .sat_points      (sat_points),
    .in_run_next     (in_run_next),
    .nrm_valid       (nrm_valid),
    .nrm_z           (nrm_z),
    .nrm_pop         (nrm_pop),
    .busy_clear      (busy_clear),
    .busy_clear_slot (busy_clear_slot),
    .credit_return   (credit_return),
    .path_done       (path_done),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .issue_row       (issue_row),
    .issue_z         (issue_z)
  );

  // ---------------------------------------------------------------------------
  // Reads, cycles 1 and 2
  // ---------------------------------------------------------------------------

  logic         initial_step;
  loading_vec_t row_loading;
  lfwd_t        row_half_variance;
  accrual_t     row_accrual;
  lfwd_t        state_x;
  lfwd_t        initial_x;

  // Step 0 reads the initial curve in place of the state
  assign initial_step = issue_tag.step == 6'd0;

  lmm_ldmem #(
    .MAX_FORWARDS     (MAX_FORWARDS),
    .SRAM_CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_ldmem (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .read_valid        (issue_valid),
    .read_row          (issue_row),
    .row_loading       (row_loading),
    .row_half_variance (row_half_variance),
    .row_accrual       (row_accrual),
    .ld_write          (ld_write),
    .ld_read           (ld_read),
    .ld_index          (ld_index),
    .ld_wdata          (ld_wdata),
    .ld_rdata          (ld_rdata),
    .ld_done           (ld_done)
  );

  lmm_x0 #(
    .MAX_FORWARDS (MAX_FORWARDS)
  ) u_x0 (
    .clk          (clk),
    .rst          (core_rst),
    .x0_write     (x0_write),
    .x0_index     (x0_index),
    .x0_wdata     (x0_wdata),
    .x0_rdata     (x0_rdata),
    .read_valid   (issue_valid & initial_step),
    .read_forward (issue_tag.forward),
    .read_x       (initial_x)
  );

  logic        write_valid;
  tag_t        write_tag;
  lfwd_t       write_x;
  logic        commit_last;
  logic [4:0]  commit_slot;

  lmm_state #(
    .MAX_FORWARDS     (MAX_FORWARDS),
    .SRAM_CLOCK_GATES (SRAM_CLOCK_GATES)
  ) u_state (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .read_valid    (issue_valid & ~initial_step),
    .read_slot     (issue_tag.slot),
    .read_forward  (issue_tag.forward),
    .read_x        (state_x),
    .write_valid   (write_valid),
    .write_slot    (write_tag.slot),
    .write_forward (write_tag.forward),
    .write_last    (write_tag.last),
    .write_x       (write_x),
    .commit_last   (commit_last),
    .commit_slot   (commit_slot)
  );

  // Tag and normals beside the reads
  logic        read_valid;
  tag_t        read_tag;
  normal_vec_t read_z;

  lmm_carry #(
    .WIDTH ($bits(tag_t) + $bits(normal_vec_t)),
    .DEPTH (2)
  ) u_carry_read (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (issue_valid),
    .data_in   ({issue_tag, issue_z}),
    .valid_out (read_valid),
    .data_out  ({read_tag, read_z})
  );

  // ---------------------------------------------------------------------------
  // Select x and unpack the row, cycle 3
  // ---------------------------------------------------------------------------

  logic              select_valid;
  predictor_fields_t select_fields;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      select_fields.fields.tag <= read_tag;
      select_fields.fields.z   <= read_z;
      select_fields.fields.x   <= (read_tag.step == 6'd0) ? initial_x : state_x;
      select_fields.fields.h   <= row_half_variance;
      select_fields.fields.l   <= row_loading;
      select_fields.t          <= row_accrual;
    end
  end

  // ---------------------------------------------------------------------------
  // Predictor: drift weight 4-7, drift 8-10, update 11-14
  // ---------------------------------------------------------------------------

  logic              weight_p_valid;
  weight_t           weight_p;
  logic              weight_p_fields_valid;
  predictor_fields_t weight_p_fields;

  lmm_dwu u_dwu_predictor (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (select_valid),
    .x_in      (select_fields.fields.x),
    .t_in      (select_fields.t),
    .valid_out     (weight_p_valid),
    .w_out         (weight_p),
    .saturated_out (sat_events[0])
  );

  lmm_carry #(
    .WIDTH ($bits(predictor_fields_t)),
    .DEPTH (4)
  ) u_carry_weight_p (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (select_valid),
    .data_in   (select_fields),
    .valid_out (weight_p_fields_valid),
    .data_out  (weight_p_fields)
  );

  logic              drift_p_valid;
  accum_vec_t        drift_p_sum;
  logic              drift_p_fields_valid;
  predictor_fields_t drift_p_fields;

  lmm_drift u_drift_predictor (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (weight_p_valid),
    .first_in  (weight_p_fields.fields.tag.first),
    .w_in      (weight_p),
    .l_in      (weight_p_fields.fields.l),
    .valid_out (drift_p_valid),
    .acc_out   (drift_p_sum)
  );

  lmm_carry #(
    .WIDTH ($bits(predictor_fields_t)),
    .DEPTH (3)
  ) u_carry_drift_p (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (weight_p_fields_valid),
    .data_in   (weight_p_fields),
    .valid_out (drift_p_fields_valid),
    .data_out  (drift_p_fields)
  );

  logic               update_p_valid;
  lfwd_t              update_p_x;
  accum_carried_vec_t drift_p_carried;
  logic               update_p_fields_valid;
  update_fields_t     update_p_fields;

  lmm_update #(
    .CORRECTOR (1'b0)
  ) u_update_predictor (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (drift_p_valid),
    .x_in      (drift_p_fields.fields.x),
    .h_in      (drift_p_fields.fields.h),
    .l_in      (drift_p_fields.fields.l),
    .z_in      (drift_p_fields.fields.z),
    .a_in      (drift_p_sum),
    .c_in      ('0),
    .valid_out             (update_p_valid),
    .x_out                 (update_p_x),
    .operand_saturated_out (sat_events[1]),
    .update_saturated_out  (sat_events[2])
  );

  always_comb begin
    for (int k = 0; k < NUM_FACTORS; k++) begin
      drift_p_carried[k] = drift_p_sum[k][ACCUM_CARRIED-1:0];
    end
  end

  lmm_carry #(
    .WIDTH ($bits(update_fields_t)),
    .DEPTH (4)
  ) u_carry_update_p (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (drift_p_fields_valid),
    .data_in   ({drift_p_fields.fields, drift_p_fields.t, drift_p_carried}),
    .valid_out (update_p_fields_valid),
    .data_out  (update_p_fields)
  );

  // ---------------------------------------------------------------------------
  // Corrector: drift weight 15-18, drift 19-21, update 22-25
  // ---------------------------------------------------------------------------

  logic              weight_c_valid;
  weight_t           weight_c;
  logic              weight_c_fields_valid;
  corrector_fields_t weight_c_fields;

  lmm_dwu u_dwu_corrector (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (update_p_valid),
    .x_in      (update_p_x),
    .t_in      (update_p_fields.t),
    .valid_out     (weight_c_valid),
    .w_out         (weight_c),
    .saturated_out (sat_events[3])
  );

  lmm_carry #(
    .WIDTH ($bits(corrector_fields_t)),
    .DEPTH (4)
  ) u_carry_weight_c (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (update_p_fields_valid),
    .data_in   ({update_p_fields.fields, update_p_fields.a}),
    .valid_out (weight_c_fields_valid),
    .data_out  (weight_c_fields)
  );

  logic              drift_c_valid;
  accum_vec_t        drift_c_sum;
  logic              drift_c_fields_valid;
  corrector_fields_t drift_c_fields;
  accum_vec_t        drift_p_restored;

  lmm_drift u_drift_corrector (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (weight_c_valid),
    .first_in  (weight_c_fields.fields.tag.first),
    .w_in      (weight_c),
    .l_in      (weight_c_fields.fields.l),
    .valid_out (drift_c_valid),
    .acc_out   (drift_c_sum)
  );

  lmm_carry #(
    .WIDTH ($bits(corrector_fields_t)),
    .DEPTH (3)
  ) u_carry_drift_c (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (weight_c_fields_valid),
    .data_in   (weight_c_fields),
    .valid_out (drift_c_fields_valid),
    .data_out  (drift_c_fields)
  );

  always_comb begin
    for (int k = 0; k < NUM_FACTORS; k++) begin
      drift_p_restored[k] = accum_t'(drift_c_fields.a[k]);
    end
  end

  logic  update_c_valid;
  lfwd_t update_c_x;
  logic  update_c_tag_valid;
  tag_t  update_c_tag;

  lmm_update #(
    .CORRECTOR (1'b1)
  ) u_update_corrector (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (drift_c_valid),
    .x_in      (drift_c_fields.fields.x),
    .h_in      (drift_c_fields.fields.h),
    .l_in      (drift_c_fields.fields.l),
    .z_in      (drift_c_fields.fields.z),
    .a_in      (drift_p_restored),
    .c_in      (drift_c_sum),
    .valid_out             (update_c_valid),
    .x_out                 (update_c_x),
    .operand_saturated_out (sat_events[4]),
    .update_saturated_out  (sat_events[5])
  );

  lmm_carry #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (4)
  ) u_carry_update_c (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (drift_c_fields_valid),
    .data_in   (drift_c_fields.fields.tag),
    .valid_out (update_c_tag_valid),
    .data_out  (update_c_tag)
  );

  // ---------------------------------------------------------------------------
  // Travel to the state macros and the output FIFO, cycle 26
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= update_c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_c_valid) begin
      write_tag <= update_c_tag;
      write_x   <= update_c_x;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back 27-28, output FIFO 27, busy clear back at 30
  // ---------------------------------------------------------------------------

  lmm_fwd_out u_fwd_out (
    .clk               (clk),
    .rst               (core_rst),
    .num_steps         (num_steps),
    .push_valid        (write_valid),
    .push_tag          (write_tag),
    .push_x            (write_x),
    .m_axis_fwd_tdata  (m_axis_fwd_tdata),
    .m_axis_fwd_tvalid (m_axis_fwd_tvalid),
    .m_axis_fwd_tlast  (m_axis_fwd_tlast),
    .m_axis_fwd_tready (m_axis_fwd_tready),
    .credit_return     (credit_return),
    .path_done         (path_done)
  );

  lmm_carry #(
    .WIDTH (5),
    .DEPTH (1)
  ) u_carry_busy_clear (
    .clk       (clk),
    .rst       (core_rst),
    .valid_in  (commit_last),
    .data_in   (commit_slot),
    .valid_out (busy_clear),
    .data_out  (busy_clear_slot)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checked from the first reset on, since every register starts unknown.
  // The reset writes a 16-bit key, which a random start state matches with
  // a chance of 2^-16. Only the assertions read it, so synthesis drops it.
  localparam logic [15:0] CHECK_KEY = 16'hA5C3;

  logic [15:0] check_key;
  logic        reset_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      check_key <= CHECK_KEY;
    end
  end

  assign reset_seen = check_key == CHECK_KEY;

  // A state read never meets a write of its slot from an earlier turn that
  // has not committed, that is one issued in the 27 cycles before. Reads of
  // one turn pass that turn's own writes, which go to other forwards.
  localparam int WRITE_FLIGHT = 27;

  for (genvar d = 1; d <= WRITE_FLIGHT; d++) begin : gen_hazard_check
    state_read_after_write: assert property (
      @(posedge clk) disable iff (!reset_seen || core_rst)
      (issue_valid && !initial_step)
      |-> !($past(issue_valid, d)
            && ($past(issue_tag.slot, d) == issue_tag.slot)
            && (($past(issue_tag.step, d) != issue_tag.step) || ($past(issue_tag.path, d) != issue_tag.path)))
    );
  end

  // The pipeline lines up as the stage table gives it
  always_ff @(posedge clk) begin
    if (reset_seen & ~core_rst) begin
      stages_aligned: assert ((weight_p_valid == weight_p_fields_valid)
                              && (drift_p_valid == drift_p_fields_valid)
                              && (update_p_valid == update_p_fields_valid)
                              && (weight_c_valid == weight_c_fields_valid)
                              && (drift_c_valid == drift_c_fields_valid)
                              && (update_c_valid == update_c_tag_valid));
    end
  end

  // Two parts: 40 forwards in 1,024 loading rows, 60 in 2,048
  if ((MAX_FORWARDS != 40) && (MAX_FORWARDS != 60)) begin : gen_part_check
    $error("lmm_stepper: MAX_FORWARDS is 40 or 60, not %0d", MAX_FORWARDS);
  end

endmodule
