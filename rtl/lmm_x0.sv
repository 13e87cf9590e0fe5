// ---------------------------------------------------------------------------
// lmm_x0.sv: initial curve, one log-forward a forward
// ---------------------------------------------------------------------------

module lmm_x0
  import lmm_pkg::*;
#(
  parameter int MAX_FORWARDS = 40
)
(
  input  logic       clk,
  input  logic       rst,

  // Register file port
  input  logic       x0_write,
  input  logic [5:0] x0_index,
  input  lfwd_t      x0_wdata,
  output lfwd_t      x0_rdata,

  // Pipeline read, driven by the issue register in cycle 1
  input  logic       read_valid,
  input  logic [5:0] read_forward,

  // Initial log-forward, registered in cycle 2
  output lfwd_t      read_x
);

  // The storage has no reset. A flag for each entry makes an entry read 0
  // until its first write, as the register table's reset value requires.
  lfwd_t                   curve [MAX_FORWARDS];
  logic [MAX_FORWARDS-1:0] written;

  always_ff @(posedge clk) begin
    if (x0_write) begin
      curve[x0_index] <= x0_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (x0_write) begin
      written[x0_index] <= 1'b1;
    end
  end

  // Entries by index, 0 until written
  lfwd_t register_entry;
  lfwd_t pipeline_entry;

  always_comb begin
    register_entry = '0;
    pipeline_entry = '0;
    for (int i = 0; i < MAX_FORWARDS; i++) begin
      register_entry = register_entry | (curve[i] & {24{written[i] & (x0_index == 6'(i))}});
      pipeline_entry = pipeline_entry | (curve[i] & {24{written[i] & (read_forward == 6'(i))}});
    end
  end

  assign x0_rdata = register_entry;

  // ---------------------------------------------------------------------------
  // Pipeline read, cycles 1 and 2
  // ---------------------------------------------------------------------------

  lfwd_t read_entry;
  logic  read_valid_entry;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_entry <= pipeline_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_entry <= 1'b0;
    end else begin
      read_valid_entry <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_entry) begin
      read_x <= read_entry;
    end
  end

endmodule
