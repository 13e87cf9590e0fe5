// ---------------------------------------------------------------------------
// lmm_tb_apb.sv: APB3 master and read-data checks
// ---------------------------------------------------------------------------

module lmm_tb_apb
  import lmm_tb_pkg::*;
(
  input  logic        apb_pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  // Settings from the bench
  bit          checking    = 0;
  bit          abandon     = 0;
  int          max_errors  = 1;

  // Outcome of the last access
  bit          completed   = 0;
  bit          slave_error = 0;
  logic [31:0] read_data   = '0;
  int          cycles      = 0;

  // Statistics
  int          errors      = 0;
  int          accesses    = 0;
  int          longest     = 0;

  initial begin
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
  end

  function automatic void note_error(input string text);
    errors++;
    $display("ERROR apb at %.1f ns: %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s", text);
      $finish;
    end
  endfunction

  // One transfer: setup phase at the next edge, then the access phase until pready.
  // cycles counts the access phase. The bench ends a transfer early by setting abandon,
  // as a master does in its own reset.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel    <= 1;
    apb_penable <= 0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : '0;
    completed   = 0;
    slave_error = 0;
    read_data   = '0;
    cycles      = 0;

    @(posedge apb_pclk);
    apb_penable <= 1;

    while (!completed && !abandon && cycles < ACCESS_LIMIT) begin
      @(posedge apb_pclk);
      cycles++;
      if (apb_pready === 1'b1) begin
        completed   = 1;
        slave_error = apb_pslverr;
        read_data   = apb_prdata;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
          note_error($sformatf("unknown pslverr or prdata completing the access to %03h", address));
      end
    end

    apb_psel    <= 0;
    apb_penable <= 0;
    apb_pwrite  <= 0;
    apb_paddr   <= '0;
    apb_pwdata  <= '0;
    accesses++;
    if (completed && cycles > longest) longest = cycles;
  endtask

  // prdata and pready after reset
  always @(posedge apb_pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready))
        note_error("pready is unknown");
      else if (!(apb_psel && apb_penable && apb_pready && !apb_pwrite) && apb_prdata !== 32'h0)
        note_error($sformatf("prdata is %08h outside the completing cycle of a read", apb_prdata));
      else if (apb_psel && apb_penable && apb_pready && apb_pslverr === 1'b1 && apb_prdata !== 32'h0)
        note_error($sformatf("an erroneous read returns %08h, not 0", apb_prdata));
    end
  end

endmodule
