// ---------------------------------------------------------------------------
// lmm_ram_loading_wide.sv: wrapper of one 256x256 loading macro
// ---------------------------------------------------------------------------

// The chip and write enables are held off while scan_en is 1, so a scan
// shift never reads or writes the macro. The macro has no write mask: a
// write stores the whole word.
module lmm_ram_loading_wide (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic write_enable;

  assign chip_enable  = enable & ~scan_en;
  assign write_enable = write & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
