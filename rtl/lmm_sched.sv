// ---------------------------------------------------------------------------
// lmm_sched.sv: path scheduler, slot table and engine states
// ---------------------------------------------------------------------------

module lmm_sched
  import lmm_pkg::*;
#(
  parameter int MAX_FORWARDS = 40,
  localparam int ROW_BITS    = row_bits(MAX_FORWARDS)
)
(
  input  logic        clk,
  input  logic        rst,

  // Commands, one-cycle pulses
  input  logic        cmd_run,
  input  logic        cmd_pause,
  input  logic        cmd_clear,

  // CTRL bit 2: a clamp while running acts as a pause request
  input  logic        sat_pause,

  // Configuration, stable while not idle
  input  logic [5:0]  num_fwd,
  input  logic [5:0]  num_steps,
  input  logic [27:0] path_count,

  // Status
  output logic        run_bit,
  output logic        running,
  output logic        paused,
  output logic        idle,
  output logic        done,
  output logic        error,
  output logic [27:0] paths_done,
  output logic [31:0] cycles,
  output logic [31:0] stalls,

  // Saturation pulses of the datapath, bit i for SAT_POINTS bit i, and the
  // register of the points that clamped in this run
  input  logic [5:0]  sat_events,
  output logic [5:0]  sat_points,

  // Normals FIFO
  output logic        in_run_next,
  input  logic        nrm_valid,
  input  normal_vec_t nrm_z,
  output logic        nrm_pop,

  // Returns from the write-back and the output FIFO
  input  logic        busy_clear,
  input  logic [4:0]  busy_clear_slot,
  input  logic        credit_return,
  input  logic        path_done,

  // Issue register, stage 0
  output logic        issue_valid,
  output tag_t        issue_tag,
  output logic [ROW_BITS-1:0] issue_row,
  output normal_vec_t issue_z
);

  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_RUNNING = 2'd1,
    STATE_PAUSING = 2'd2,
    STATE_PAUSED  = 2'd3
  } state_t;

  localparam logic [5:0] CREDITS_FULL = 6'(OUT_DEPTH);
  localparam logic [5:0] FORWARDS_MAX = 6'(MAX_FORWARDS);

  state_t               state;
  state_t               state_next;
  logic                 abort_pending;
  logic [5:0]           credits;
  logic                 turn_open;
  logic [4:0]           slot_current;
  logic [27:0]          paths_started;
  logic [NUM_SLOTS-1:0] slot_active;
  logic [NUM_SLOTS-1:0] slot_busy;
  logic [27:0]          slot_path [NUM_SLOTS];
  logic [5:0]           slot_step [NUM_SLOTS];
  logic [ROW_BITS-1:0]  slot_base [NUM_SLOTS];

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  logic config_valid;
  logic start_request;
  logic start_accepted;
  logic start;
  logic start_refused;
  logic drained;
  logic complete;
  logic in_run;
  logic sat_stop;
  logic pause_request;

  assign config_valid   = (num_fwd != 6'd0) & (num_fwd <= FORWARDS_MAX) & (num_steps != 6'd0) & (num_steps <= num_fwd);
  assign start_request  = (state == STATE_IDLE) & cmd_run & ~cmd_clear;
  assign start_accepted = start_request & config_valid;
  assign start          = start_accepted & (path_count != 28'd0);
  assign start_refused  = start_request & ~config_valid;

  // Nothing in flight once every credit is back
  assign drained  = (credits == CREDITS_FULL) & ~turn_open;
  assign in_run   = (state == STATE_RUNNING) | (state == STATE_PAUSING);
  assign complete = in_run & (paths_done == path_count);

  // Pause on saturation: a clamp pulse of any narrowing point while
  // sat_pause is set requests a pause as a CTRL write with run = 0 does. Only
  // the running state reads it, so a clamp while pausing or paused changes
  // nothing.
  assign sat_stop      = sat_pause & (sat_events != 6'd0);
  assign pause_request = cmd_pause | sat_stop;

  // ---------------------------------------------------------------------------
  // Engine state
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_RUNNING;
        end
      end
      STATE_RUNNING: begin
        if (complete) begin
          state_next = STATE_IDLE;
        end else if (cmd_clear | pause_request) begin
          state_next = STATE_PAUSING;
        end
      end
      STATE_PAUSING: begin
        if (complete) begin
          state_next = STATE_IDLE;
        end else if (cmd_run & ~cmd_clear) begin
          state_next = STATE_RUNNING;
        end else if (drained) begin
          state_next = (abort_pending | cmd_clear) ? STATE_IDLE : STATE_PAUSED;
        end
      end
      default: begin
        if (cmd_clear) begin
          state_next = STATE_IDLE;
        end else if (cmd_run) begin
          state_next = STATE_RUNNING;
        end
      end
    endcase
  end

  assign in_run_next = state_next != STATE_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // A clear while running or pausing waits for the pause, and a resume
  // before then cancels it
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
    end else if (state_next == STATE_IDLE) begin
      abort_pending <= 1'b0;
    end else if (in_run & cmd_clear) begin
      abort_pending <= 1'b1;
    end else if (cmd_run) begin
      abort_pending <= 1'b0;
    end
  end

  // Done and error flags. Every start clears them, and a refused one then
  // sets error.
  always_ff @(posedge clk) begin
    if (rst) begin
      done  <= 1'b0;
      error <= 1'b0;
    end else if (start_request) begin
      done  <= start_accepted & (path_count == 28'd0);
      error <= start_refused;
    end else if (complete) begin
      done  <= 1'b1;
    end else if ((state == STATE_IDLE) & cmd_clear) begin
      done  <= 1'b0;
      error <= 1'b0;
    end
  end

  assign run_bit = state == STATE_RUNNING;
  assign running = in_run;
  assign paused  = state == STATE_PAUSED;
  assign idle    = state == STATE_IDLE;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------

  logic [27:0] current_path;
  logic [5:0]  current_step;
  logic [ROW_BITS-1:0] current_base;
  logic        credit_free;
  logic        issue_first;
  logic        issue_more;
  logic        issue;
  logic [5:0]  forward_last;
  logic [5:0]  forward_next;
  logic        issue_last;

  assign current_path = slot_path[slot_current];
  assign current_step = slot_step[slot_current];
  assign current_base = slot_base[slot_current];

  // First forward of a turn: slot free, normals beat held, credit free
  assign credit_free = credits != 6'd0;
  assign issue_first = (state == STATE_RUNNING) & ~turn_open & slot_active[slot_current] & ~slot_busy[slot_current] & nrm_valid & credit_free;
  assign issue_more  = turn_open & credit_free;
  assign issue       = issue_first | issue_more;
  assign nrm_pop     = issue_first;

  assign forward_last = num_fwd - 6'd1;
  assign forward_next = turn_open ? issue_tag.forward + 6'd1 : current_step;
  assign issue_last   = forward_next == forward_last;

  // Turn in progress
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_open <= 1'b0;
    end else if (issue) begin
      turn_open <= ~issue_last;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  // Path, step, slot and normals hold for the whole turn
  always_ff @(posedge clk) begin
    if (issue_first) begin
      issue_tag.path <= current_path;
      issue_tag.step <= current_step;
      issue_tag.slot <= slot_current;
      issue_z        <= nrm_z;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_tag.forward <= forward_next;
      issue_tag.first   <= issue_first;
      issue_tag.last    <= issue_last;
      issue_row         <= turn_open ? issue_row + ROW_BITS'(1) : current_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot order
  // ---------------------------------------------------------------------------

  // Lowest set bit, 0 when none
  function automatic logic [4:0] lowest_set(input logic [NUM_SLOTS-1:0] bits);
    logic [4:0] index;
    index = 5'd0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (bits[s]) begin
        index = 5'(s);
      end
    end
    return index;
  endfunction

  // Next active slot after the current one, wrapping round. It depends on
  // registers alone, so a turn can follow the last issue of the one before
  // without a bubble.
  logic [NUM_SLOTS-1:0] slots_after;
  logic [4:0]           slot_following;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slots_after[s] = slot_active[s] & (5'(s) > slot_current);
    end
  end

  assign slot_following = (slots_after != '0) ? lowest_set(slots_after) : lowest_set(slot_active);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_current <= 5'd0;
    end else if (start) begin
      slot_current <= 5'd0;
    end else if (issue & issue_last) begin
      slot_current <= slot_following;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot table
  // ---------------------------------------------------------------------------

  // The slot's entry moves on at the first issue of its turn: to the next
  // step, to the next unstarted path at step 0, or out of the run
  logic       path_finished;
  logic       path_waiting;
  logic [ROW_BITS-1:0] base_following;

  assign path_finished  = current_step == num_steps - 6'd1;
  assign path_waiting   = paths_started != path_count;
  assign base_following = current_base + ROW_BITS'(num_fwd - current_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      paths_started <= 28'd0;
    end else if (start) begin
      paths_started <= (path_count > 28'(NUM_SLOTS)) ? 28'(NUM_SLOTS) : path_count;
    end else if (issue_first & path_finished & path_waiting) begin
      paths_started <= paths_started + 28'd1;
    end
  end

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : gen_slot

    logic turn_start;

    assign turn_start = issue_first & (slot_current == 5'(s));

    // Active and busy bits
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_active[s] <= 1'b0;
      end else if (start) begin
        slot_active[s] <= path_count > 28'(s);
      end else if (state_next == STATE_IDLE) begin
        slot_active[s] <= 1'b0;
      end else if (turn_start & path_finished & ~path_waiting) begin
        slot_active[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
      end else if (issue & issue_last & (slot_current == 5'(s))) begin
        slot_busy[s] <= 1'b1;
      end else if (busy_clear & (busy_clear_slot == 5'(s))) begin
        slot_busy[s] <= 1'b0;
      end
    end

    // Path, step and row base
    always_ff @(posedge clk) begin
      if (start) begin
        slot_path[s] <= 28'(s);
        slot_step[s] <= 6'd0;
        slot_base[s] <= '0;
      end else if (turn_start & path_finished) begin
        slot_path[s] <= paths_started;
        slot_step[s] <= 6'd0;
        slot_base[s] <= '0;
      end else if (turn_start) begin
        slot_step[s] <= current_step + 6'd1;
        slot_base[s] <= base_following;
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Output credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS_FULL;
    end else if (issue & ~credit_return) begin
      credits <= credits - 6'd1;
    end else if (credit_return & ~issue) begin
      credits <= credits + 6'd1;
    end
  end

  // Checked from the first reset on, since every register starts unknown.
  // The reset writes a 16-bit key, which a random start state matches with
  // a chance of 2^-16. Only the assertion reads it, so synthesis drops it.
  localparam logic [15:0] CHECK_KEY = 16'hA5C3;

  logic [15:0] check_key;
  logic        reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_key <= CHECK_KEY;
    end
  end

  assign reset_seen = check_key == CHECK_KEY;

  always_ff @(posedge clk) begin
    if (reset_seen & ~rst) begin
      credits_within_depth: assert (credits <= CREDITS_FULL);
    end
  end

  // ---------------------------------------------------------------------------
  // Run counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      paths_done <= 28'd0;
    end else if (start_request) begin
      paths_done <= 28'd0;
    end else if (path_done) begin
      paths_done <= paths_done + 28'd1;
    end
  end

  // Both stop at their largest value
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= 32'd0;
    end else if (start_request) begin
      cycles <= 32'd0;
    end else if (in_run & (cycles != '1)) begin
      cycles <= cycles + 32'd1;
    end
  end

  // Saturation points. A start clears them, as it clears the counters, and
  // so does a clear once it takes effect: at once while idle or paused, and
  // when the abort completes while running or pausing. The datapath is empty
  // at each of these, so no pulse of the run is lost or left over.
  logic sat_clear;
  logic abort_done;

  assign abort_done = (state == STATE_PAUSING) & (state_next == STATE_IDLE) & ~complete;
  assign sat_clear  = start_request | abort_done | (cmd_clear & ((state == STATE_IDLE) | (state == STATE_PAUSED)));

  always_ff @(posedge clk) begin
    if (rst) begin
      sat_points <= 6'd0;
    end else if (sat_clear) begin
      sat_points <= 6'd0;
    end else begin
      sat_points <= sat_points | sat_events;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stalls <= 32'd0;
    end else if (start_request) begin
      stalls <= 32'd0;
    end else if ((state == STATE_RUNNING) & ~issue & (stalls != '1)) begin
      stalls <= stalls + 32'd1;
    end
  end

endmodule
