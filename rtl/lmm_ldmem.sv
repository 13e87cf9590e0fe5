// ---------------------------------------------------------------------------
// lmm_ldmem.sv: loading rows in four single-port macros
// ---------------------------------------------------------------------------

// lmm_stepper holds a row a word in 256x128 macros. lmm_stepper_f60 holds
// two rows a word in 256x256 macros without a write mask: row r is half r[0]
// of word r[8:1] of macro r[10:9], and a window write is a read-modify-write
// of the word.
module lmm_ldmem
  import lmm_pkg::*;
#(
  parameter int MAX_FORWARDS     = 40,
  parameter bit SRAM_CLOCK_GATES = 1'b0,
  localparam int ROW_BITS        = row_bits(MAX_FORWARDS)
)
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Pipeline read, driven by the issue register in cycle 1
  input  logic         read_valid,
  input  logic [ROW_BITS-1:0] read_row,

  // Row fields, registered in cycle 2
  output loading_vec_t row_loading,
  output lfwd_t        row_half_variance,
  output accrual_t     row_accrual,

  // Loading window, used only while idle. Index and data hold still
  // from the command to ld_done, and ld_rdata is valid with ld_done.
  input  logic         ld_write,
  input  logic         ld_read,
  input  logic [ROW_BITS-1:0] ld_index,
  input  logic [127:0] ld_wdata,
  output logic [127:0] ld_rdata,
  output logic         ld_done
);

  localparam bit WIDE      = loading_wide(MAX_FORWARDS);
  localparam int WORD_BITS = WIDE ? 256 : 128;
  localparam int MACROS    = loading_rows(MAX_FORWARDS) * 128 / (256 * WORD_BITS);

  // Macros of each kind; the other kind's loop is empty
  localparam int NARROW_MACROS = WIDE ? 0 : MACROS;
  localparam int WIDE_MACROS   = WIDE ? MACROS : 0;

  // ---------------------------------------------------------------------------
  // Window command
  // ---------------------------------------------------------------------------

  logic window_active;
  logic window_write;
  logic window_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_write  <= 1'b0;
      ld_done       <= 1'b0;
    end else begin
      window_active <= ld_write | ld_read;
      window_write  <= ld_write;
      ld_done       <= window_finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros, cycle 1
  // ---------------------------------------------------------------------------

  logic [ROW_BITS-1:0]  macro_row;
  logic                 macro_access;
  logic [WORD_BITS-1:0] macro_data [MACROS];

  assign macro_row    = window_active ? ld_index : read_row;
  assign macro_access = window_active | read_valid;

  for (genvar m = 0; m < NARROW_MACROS; m++) begin : gen_macro
    lmm_ram_loading u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_access & (macro_row[ROW_BITS-1 -: 2] == 2'(m))),
      .write      (window_write),
      .address    (macro_row[7:0]),
      .write_data (ld_wdata),
      .read_data  (macro_data[m])
    );
  end

  // Macro that answers in cycle 2
  logic [1:0] macro_select;
  logic       read_valid_macro;

  always_ff @(posedge clk) begin
    if (macro_access) begin
      macro_select <= macro_row[ROW_BITS-1 -: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_macro <= 1'b0;
    end else begin
      read_valid_macro <= read_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Row select and register, cycle 2
  // ---------------------------------------------------------------------------

  logic [127:0] row_data;

  assign ld_rdata = row_data;

  always_ff @(posedge clk) begin
    if (read_valid_macro) begin
      for (int k = 0; k < NUM_FACTORS; k++) begin
        row_loading[k] <= row_data[18*k +: 18];
      end
      row_half_variance <= row_data[95:72];
      row_accrual       <= row_data[111:96];
    end
  end

  // ---------------------------------------------------------------------------
  // Two rows a word, lmm_stepper_f60
  // ---------------------------------------------------------------------------
  // A window read reads the word in cycle 1 and answers in cycle 2, as a row
  // a word does. A window write reads the word in cycle 1 and writes it back
  // in cycle 2 with the written row in its half and the other row as read;
  // ld_done follows in cycle 3. A reset up to cycle 1 leaves the word as it
  // was, and one in cycle 2 comes after the write has been issued.

  if (WIDE) begin : gen_wide

    logic                row_half;
    logic                window_merge;
    logic [ROW_BITS-1:0] word_row;
    logic                word_access;

    always_ff @(posedge clk) begin
      if (macro_access) begin
        row_half <= macro_row[0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        window_merge <= 1'b0;
      end else begin
        window_merge <= window_active & window_write;
      end
    end

    assign window_finish = (window_active & ~window_write) | window_merge;

    // The write-back addresses the word that cycle 1 read
    assign word_row    = window_merge ? ld_index : macro_row;
    assign word_access = macro_access | window_merge;

    // Each macro merges its own word and selects its own half in its kept
    // wrapper, and each pair selects its macro in a kept module, so that a
    // macro pair's pin channel carries 128 read bits and the written row in
    // place of two 256-bit words each way
    logic [127:0] half_data [WIDE_MACROS];
    logic [127:0] pair_data [WIDE_MACROS / 2];

    for (genvar m = 0; m < WIDE_MACROS; m++) begin : gen_macro
      lmm_ram_loading_wide #(
        .CLOCK_GATE (SRAM_CLOCK_GATES)
      ) u_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (word_access & (word_row[ROW_BITS-1 -: 2] == 2'(m))),
        .write      (window_merge),
        .address    (word_row[ROW_BITS-3:1]),
        .write_row  (ld_wdata),
        .write_half (ld_index[0]),
        .read_half  (row_half),
        .half_data  (half_data[m])
      );
    end

    // Macros 2p and 2p + 1 form pair p
    for (genvar p = 0; p < WIDE_MACROS / 2; p++) begin : gen_pair
      lmm_ldmem_pair u_pair (
        .select    (macro_select[0]),
        .even_half (half_data[2*p]),
        .odd_half  (half_data[2*p+1]),
        .pair_half (pair_data[p])
      );
    end

    assign row_data = macro_select[1] ? pair_data[1] : pair_data[0];

  end else begin : gen_narrow

    assign window_finish = window_active;
    assign row_data      = macro_data[macro_select];

  end

endmodule

