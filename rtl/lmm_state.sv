// ---------------------------------------------------------------------------
// lmm_state.sv: resident log-forwards in register-file macros
// ---------------------------------------------------------------------------

module lmm_state
  import lmm_pkg::*;
#(
  parameter int MAX_FORWARDS     = 40,
  parameter bit SRAM_CLOCK_GATES = 1'b0
)
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Read, driven by the issue register in cycle 1
  input  logic       read_valid,
  input  logic [4:0] read_slot,
  input  logic [5:0] read_forward,

  // Read log-forward, registered in cycle 2
  output lfwd_t      read_x,

  // Write, from the travel register of cycle 26
  input  logic       write_valid,
  input  logic [4:0] write_slot,
  input  logic [5:0] write_forward,
  input  logic       write_last,
  input  lfwd_t      write_x,

  // Last forward of a turn committed, cycle 28
  output logic       commit_last,
  output logic [4:0] commit_slot
);

  // Five macros for 40 forwards, eight for 60
  localparam int MACROS = state_macros(MAX_FORWARDS);

  // Slot s, forward i: macro i div 8, word 4 s + (i mod 8) div 2, half i mod 2

  // ---------------------------------------------------------------------------
  // Write issue, cycle 27
  // ---------------------------------------------------------------------------

  logic [MACROS-1:0] write_enable;
  logic [6:0]        write_address;
  lfwd_t             write_data;
  logic              write_half;
  logic              write_last_issued;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        write_enable[m] <= write_valid & (write_forward[5:3] == 3'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_address     <= {write_slot, write_forward[2:1]};
      write_data        <= write_x;
      write_half        <= write_forward[0];
      write_last_issued <= write_last;
    end
  end

  // Both halves carry the value and the mask picks one
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  assign macro_write_data = {8'h00, write_data, 8'h00, write_data};
  assign macro_write_mask = write_half ? 64'h00ff_ffff_0000_0000 : 64'h0000_0000_00ff_ffff;

  // ---------------------------------------------------------------------------
  // Macros, read in cycle 1, write committed in cycle 28
  // ---------------------------------------------------------------------------

  logic [63:0] macro_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    lmm_ram_state #(
      .CLOCK_GATE (SRAM_CLOCK_GATES)
    ) u_ram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read          (read_valid & (read_forward[5:3] == 3'(m))),
      .read_address  ({read_slot, read_forward[2:1]}),
      .read_data     (macro_data[m]),
      .write         (write_enable[m]),
      .write_address (write_address),
      .write_data    (macro_write_data),
      .write_mask    (macro_write_mask)
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_last <= 1'b0;
    end else begin
      commit_last <= (write_enable != '0) & write_last_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable != '0) begin
      commit_slot <= write_address[6:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Read select and travel, cycle 2
  // ---------------------------------------------------------------------------

  logic [2:0]  read_macro;
  logic        read_half;
  logic        read_valid_macro;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_macro <= read_forward[5:3];
      read_half  <= read_forward[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_macro <= 1'b0;
    end else begin
      read_valid_macro <= read_valid;
    end
  end

  always_comb begin
    read_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      read_word = read_word | (macro_data[m] & {64{read_macro == 3'(m)}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_macro) begin
      read_x <= read_half ? read_word[55:32] : read_word[23:0];
    end
  end

endmodule
