// ---------------------------------------------------------------------------
// lmm_fwd_out.sv: output FIFO and forwards stream master
// ---------------------------------------------------------------------------

module lmm_fwd_out
  import lmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  num_steps,

  // Updated log-forward, from the travel register of cycle 26
  input  logic        push_valid,
  input  tag_t        push_tag,
  input  lfwd_t       push_x,

  // AXI4-Stream master
  output logic [63:0] m_axis_fwd_tdata,
  output logic        m_axis_fwd_tvalid,
  output logic        m_axis_fwd_tlast,
  input  logic        m_axis_fwd_tready,

  // One cycle after a beat leaves: a credit, and a path's last beat
  output logic        credit_return,
  output logic        path_done
);

  localparam logic [5:0] COUNT_FULL   = 6'(OUT_DEPTH);
  localparam logic [5:0] POINTER_LAST = 6'(OUT_DEPTH - 1);

  // Entry: path's last beat, tlast, tdata
  typedef struct packed {
    logic        final_beat;
    logic        last;
    logic [63:0] data;
  } entry_t;

  entry_t     storage [OUT_DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] count;
  logic       final_beat_out;

  // ---------------------------------------------------------------------------
  // FIFO write, cycle 27
  // ---------------------------------------------------------------------------

  entry_t push_entry;

  assign push_entry.final_beat = push_tag.last & (push_tag.step == num_steps - 6'd1);
  assign push_entry.last       = push_tag.last;
  assign push_entry.data       = {push_tag.path, push_tag.step, push_tag.forward, push_x};

  always_ff @(posedge clk) begin
    if (push_valid) begin
      storage[write_pointer] <= push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO read into the output register
  // ---------------------------------------------------------------------------

  logic beat_leaves;
  logic beat_loads;

  assign beat_leaves = m_axis_fwd_tvalid & m_axis_fwd_tready;
  assign beat_loads  = (~m_axis_fwd_tvalid | m_axis_fwd_tready) & (count != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 6'd0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? 6'd0 : write_pointer + 6'd1;
      end
      if (beat_loads) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? 6'd0 : read_pointer + 6'd1;
      end
      count <= count + 6'(push_valid) - 6'(beat_loads);
    end
  end

  // The output register is reset and cleared when its beat leaves, so tdata
  // and tlast are 0 while tvalid is 0
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_fwd_tvalid <= 1'b0;
      m_axis_fwd_tdata  <= 64'd0;
      m_axis_fwd_tlast  <= 1'b0;
      final_beat_out    <= 1'b0;
    end else if (beat_loads) begin
      m_axis_fwd_tvalid <= 1'b1;
      m_axis_fwd_tdata  <= storage[read_pointer].data;
      m_axis_fwd_tlast  <= storage[read_pointer].last;
      final_beat_out    <= storage[read_pointer].final_beat;
    end else if (beat_leaves) begin
      m_axis_fwd_tvalid <= 1'b0;
      m_axis_fwd_tdata  <= 64'd0;
      m_axis_fwd_tlast  <= 1'b0;
      final_beat_out    <= 1'b0;
    end
  end

  // The credit reaches the scheduler's counter two cycles after the pop
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
      path_done     <= 1'b0;
    end else begin
      credit_return <= beat_leaves;
      path_done     <= beat_leaves & final_beat_out;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checked from the first reset on, since every register starts unknown.
  // Only the assertion reads the flag, so synthesis drops it.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen & ~rst & push_valid) begin
      fifo_never_overflows: assert (count != COUNT_FULL);
    end
  end

endmodule
