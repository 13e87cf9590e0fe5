// ---------------------------------------------------------------------------
// lmm_tb_apb.sv: APB3 master, response and read-data checks
// ---------------------------------------------------------------------------

// One process makes every transfer that the bench requests through transfer(),
// and checks its response there. The test sequences stay short in simulators
// that inline every call of a task.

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

  // Settings from the bench: access time is checked after timed_from
  real         period_ns       = 4.0;
  bit          checking        = 0;
  bit          abandon         = 0;
  realtime     timed_from      = 0.0;
  int          max_errors      = 1;

  // Request
  bit          pending         = 0;
  bit          request_write   = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data    = '0;
  int          request_error   = 0;
  bit          request_check   = 0;
  logic [31:0] request_value   = '0;
  string       request_what    = "";

  // Outcome of the last transfer: complete_time is its completing edge
  bit          completed       = 0;
  bit          slave_error     = 0;
  logic [31:0] read_data       = '0;
  int          cycles          = 0;
  realtime     complete_time   = 0.0;

  // Statistics
  int          errors          = 0;
  int          accesses        = 0;
  int          longest         = 0;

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

  // Transfer request. expect_error is 0 or 1 for the pslverr that must end
  // the access, or -1 where either may. With check set, a read must return
  // value. A transfer that ends by abandon, or not at all, completes with 0.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input int expect_error, input bit check, input logic [31:0] value, input string what);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request_error   = expect_error;
    request_check   = check;
    request_value   = value;
    request_what    = what;
    pending         = 1;
    wait (!pending);
  endtask

  // Response of a completed transfer
  function automatic void judge();
    string action;
    action = request_write ? $sformatf("write of %08h to %03h", request_data, request_address)
                           : $sformatf("read of %03h", request_address);
    if ($isunknown(slave_error) || (!request_write && $isunknown(read_data)))
      note_error($sformatf("%s: %s completed with unknown pslverr or prdata", request_what, action));
    else if (request_error >= 0 && slave_error != request_error[0])
      note_error($sformatf("%s: %s completed with pslverr %0b, expected %0b",
                           request_what, action, slave_error, request_error[0]));
    else if (request_check && read_data !== request_value)
      note_error($sformatf("%s: %s returned %08h, expected %08h",
                           request_what, action, read_data, request_value));
    if ($realtime > timed_from && cycles > ACCESS_CYCLES)
      note_error($sformatf("%s: %s took %0d apb_pclk cycles", request_what, action, cycles));
  endfunction

  // Bus values of the current cycle, a quarter period after its rising edge
  function automatic void check_idle_cycle(input bit completing);
    if (!checking) return;
    if ($isunknown(apb_pready))
      note_error("pready is unknown");
    else if (!completing && apb_prdata !== 32'h0)
      note_error($sformatf("prdata is %08h outside the completing cycle of a read", apb_prdata));
  endfunction

  // Every pin is driven and sampled a quarter period after the rising edge,
  // so the design samples them at the next edge and the bench sees the values
  // of the cycle, whatever order a simulator gives processes at one edge.
  // A transfer starts in the cycle after the request: setup, then access
  // cycles until the one with pready, then psel falls in the next cycle. The
  // bench ends a transfer early with abandon, as a master does in its own reset.
  initial begin
    forever begin
      @(posedge apb_pclk);
      #(period_ns / 4.0);
      check_idle_cycle(0);
      if (pending) begin
        apb_psel    = 1;
        apb_penable = 0;
        apb_pwrite  = request_write;
        apb_paddr   = request_address;
        apb_pwdata  = request_write ? request_data : '0;
        completed   = 0;
        slave_error = 0;
        read_data   = '0;
        cycles      = 0;

        while (!completed && !abandon && cycles < ACCESS_LIMIT) begin
          @(posedge apb_pclk);
          #(period_ns / 4.0);
          apb_penable = 1;
          if (apb_pready === 1'b1) begin
            completed     = 1;
            complete_time = $realtime + 0.75 * period_ns;
            slave_error   = apb_pslverr;
            read_data     = apb_prdata;
            check_idle_cycle(!request_write && apb_pslverr !== 1'b1);
          end else begin
            check_idle_cycle(0);
          end
          cycles++;
        end

        @(posedge apb_pclk);
        #(period_ns / 4.0);
        apb_psel    = 0;
        apb_penable = 0;
        apb_pwrite  = 0;
        apb_paddr   = '0;
        apb_pwdata  = '0;
        check_idle_cycle(0);
        accesses++;
        if (completed) begin
          judge();
          if (cycles > longest && $realtime > timed_from) longest = cycles;
        end else if (!abandon) begin
          note_error($sformatf("%s: access to %03h did not complete in %0d cycles", request_what, request_address, cycles));
        end
        pending = 0;
      end
    end
  end

endmodule
