// ---------------------------------------------------------------------------
// lmm_nrm_in.sv: normals stream slave and its FIFO
// ---------------------------------------------------------------------------

module lmm_nrm_in
  import lmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Run in progress in the next cycle, from the scheduler
  input  logic        in_run_next,
  input  logic [5:0]  num_steps,
  input  logic [27:0] path_count,

  // AXI4-Stream slave
  input  logic [63:0] s_axis_nrm_tdata,
  input  logic        s_axis_nrm_tvalid,
  output logic        s_axis_nrm_tready,

  // FIFO head, popped at a turn's first issue
  output logic        nrm_valid,
  output normal_vec_t nrm_z,
  input  logic        nrm_pop
);

  localparam logic [2:0] COUNT_FULL = 3'(NRM_DEPTH);

  normal_vec_t beat [NRM_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [5:0]  step_count;
  logic [27:0] paths_left;

  // ---------------------------------------------------------------------------
  // Beat count
  // ---------------------------------------------------------------------------

  // A run takes NUM_STEPS beats for each of its PATH_COUNT paths. The count
  // runs as steps of the current path and paths still to come.
  // The counts move by values formed from registers alone, since tvalid
  // arrives late in the cycle
  logic        push;
  logic [2:0]  count_next;
  logic        step_last;
  logic        path_complete;
  logic [5:0]  step_count_more;
  logic [27:0] paths_left_less;
  logic        beats_left_next;

  assign push            = s_axis_nrm_tvalid & s_axis_nrm_tready;
  assign step_last       = step_count == num_steps - 6'd1;
  assign path_complete   = push & step_last;
  assign step_count_more = step_count + 6'd1;
  assign paths_left_less = paths_left - 28'd1;
  assign beats_left_next = (paths_left > 28'd1) | ((paths_left == 28'd1) & ~path_complete);

  always_comb begin
    if (push & ~nrm_pop) begin
      count_next = count + 3'd1;
    end else if (nrm_pop & ~push) begin
      count_next = count - 3'd1;
    end else begin
      count_next = count;
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  // Outside a run the FIFO is held empty, so an abort flushes it
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer     <= 2'd0;
      read_pointer      <= 2'd0;
      count             <= 3'd0;
      step_count        <= 6'd0;
      paths_left        <= 28'd0;
      s_axis_nrm_tready <= 1'b0;
    end else if (!in_run_next) begin
      write_pointer     <= 2'd0;
      read_pointer      <= 2'd0;
      count             <= 3'd0;
      step_count        <= 6'd0;
      paths_left        <= path_count;
      s_axis_nrm_tready <= 1'b0;
    end else begin
      write_pointer     <= write_pointer + 2'(push);
      read_pointer      <= read_pointer + 2'(nrm_pop);
      count             <= count_next;
      s_axis_nrm_tready <= beats_left_next & (count_next != COUNT_FULL);
      if (path_complete) begin
        step_count <= 6'd0;
        paths_left <= paths_left_less;
      end else if (push) begin
        step_count <= step_count_more;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (push) begin
      for (int k = 0; k < NUM_FACTORS; k++) begin
        beat[write_pointer][k] <= s_axis_nrm_tdata[16*k +: 16];
      end
    end
  end

  assign nrm_valid = count != 3'd0;
  assign nrm_z     = beat[read_pointer];

endmodule
