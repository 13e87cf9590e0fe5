// ---------------------------------------------------------------------------
// lmm_ldmem.sv: loading rows in four single-port macros
// ---------------------------------------------------------------------------

module lmm_ldmem
  import lmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Pipeline read, driven by the issue register in cycle 1
  input  logic         read_valid,
  input  logic [9:0]   read_row,

  // Row fields, registered in cycle 2
  output loading_vec_t row_loading,
  output lfwd_t        row_half_variance,
  output accrual_t     row_accrual,

  // Loading window, used only while idle. Index and data hold still
  // from the command to ld_done, and ld_rdata is valid with ld_done.
  input  logic         ld_write,
  input  logic         ld_read,
  input  logic [9:0]   ld_index,
  input  logic [127:0] ld_wdata,
  output logic [127:0] ld_rdata,
  output logic         ld_done
);

  localparam int MACROS = ROW_COUNT / 256;

  // ---------------------------------------------------------------------------
  // Window command
  // ---------------------------------------------------------------------------

  logic window_active;
  logic window_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_write  <= 1'b0;
      ld_done       <= 1'b0;
    end else begin
      window_active <= ld_write | ld_read;
      window_write  <= ld_write;
      ld_done       <= window_active;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros, cycle 1
  // ---------------------------------------------------------------------------

  logic [9:0]   macro_row;
  logic         macro_access;
  logic [127:0] macro_data [MACROS];

  assign macro_row    = window_active ? ld_index : read_row;
  assign macro_access = window_active | read_valid;

  for (genvar m = 0; m < MACROS; m++) begin : gen_macro
    lmm_ram_loading u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_access & (macro_row[9:8] == 2'(m))),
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
      macro_select <= macro_row[9:8];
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

  assign row_data = macro_data[macro_select];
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

endmodule
