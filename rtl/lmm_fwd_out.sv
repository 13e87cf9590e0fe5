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

  // The FIFO's entries are a store, a head register and the output register.
  // tready then only enables registers whose data come from registers, and
  // the store alone is addressed.
  localparam int         STORE_DEPTH  = OUT_DEPTH - 2;
  localparam logic [5:0] STORE_FULL   = 6'(STORE_DEPTH);
  localparam logic [5:0] POINTER_LAST = 6'(STORE_DEPTH - 1);

  // Entry: path's last beat, tlast, tdata
  typedef struct packed {
    logic        final_beat;
    logic        last;
    logic [63:0] data;
  } entry_t;

  entry_t     store [STORE_DEPTH];
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] count;
  entry_t     head;
  logic       head_valid;
  logic       final_beat_out;

  // ---------------------------------------------------------------------------
  // Flow
  // ---------------------------------------------------------------------------

  // Entries move towards the port: the output register takes the head when
  // free, and a free head takes the store's oldest entry, or the new one
  // when the store is empty
  logic output_free;
  logic head_free;
  logic store_filled;
  logic head_from_store;
  logic head_from_push;
  logic store_push;
  logic beat_leaves;

  assign output_free     = ~m_axis_fwd_tvalid | m_axis_fwd_tready;
  assign head_free       = ~head_valid | output_free;
  assign store_filled    = count != 6'd0;
  assign head_from_store = head_free & store_filled;
  assign head_from_push  = head_free & ~store_filled & push_valid;
  assign store_push      = push_valid & ~head_from_push;
  assign beat_leaves     = m_axis_fwd_tvalid & m_axis_fwd_tready;

  // ---------------------------------------------------------------------------
  // Store, written in cycle 27
  // ---------------------------------------------------------------------------

  entry_t push_entry;
  entry_t store_oldest;

  assign push_entry.final_beat = push_tag.last & (push_tag.step == num_steps - 6'd1);
  assign push_entry.last       = push_tag.last;
  assign push_entry.data       = {push_tag.path, push_tag.step, push_tag.forward, push_x};

  always_ff @(posedge clk) begin
    if (store_push) begin
      store[write_pointer] <= push_entry;
    end
  end

  // Oldest entry by an AND-OR select, so no pointer value reads past the end
  always_comb begin
    store_oldest = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_oldest = store_oldest | (store[e] & {$bits(entry_t){read_pointer == 6'(e)}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      count         <= 6'd0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? 6'd0 : write_pointer + 6'd1;
      end
      if (head_from_store) begin
        read_pointer <= (read_pointer == POINTER_LAST) ? 6'd0 : read_pointer + 6'd1;
      end
      if (store_push & ~head_from_store) begin
        count <= count + 6'd1;
      end else if (head_from_store & ~store_push) begin
        count <= count - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head and output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= store_filled | push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_store | head_from_push) begin
      head <= store_filled ? store_oldest : push_entry;
    end
  end

  // The output register is reset and loads 0 from an empty head, so tdata
  // and tlast are 0 while tvalid is 0
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_fwd_tvalid <= 1'b0;
      m_axis_fwd_tdata  <= 64'd0;
      m_axis_fwd_tlast  <= 1'b0;
      final_beat_out    <= 1'b0;
    end else if (output_free) begin
      m_axis_fwd_tvalid <= head_valid;
      m_axis_fwd_tdata  <= head_valid ? head.data : 64'd0;
      m_axis_fwd_tlast  <= head_valid & head.last;
      final_beat_out    <= head_valid & head.final_beat;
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
    if (reset_seen & ~rst & store_push) begin
      fifo_never_overflows: assert (count != STORE_FULL);
    end
  end

endmodule
