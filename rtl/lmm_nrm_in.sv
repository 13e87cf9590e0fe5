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
  logic        push;
  logic [2:0]  count_next;
  logic        path_complete;
  logic        beats_left_next;

  assign push            = s_axis_nrm_tvalid & s_axis_nrm_tready;
  assign count_next      = count + 3'(push) - 3'(nrm_pop);
  assign path_complete   = push & (step_count == num_steps - 6'd1);
  assign beats_left_next = (paths_left > 28'd1) | ((paths_left == 28'd1) & ~path_complete);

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
      step_count        <= path_complete ? 6'd0 : step_count + 6'(push);
      paths_left        <= paths_left - 28'(path_complete);
      s_axis_nrm_tready <= beats_left_next & (count_next != COUNT_FULL);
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
