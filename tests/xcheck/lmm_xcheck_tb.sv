// ---------------------------------------------------------------------------
// lmm_xcheck_tb.sv: no unknown output after reset, four states
// ---------------------------------------------------------------------------

// Every register starts unknown. Both resets are held for the minimum length
// of the specification and released together. From the release on, every
// control output must be 0 or 1 at each cycle of its clock, and the data
// outputs that the interface specification fixes to 0 must be 0. Data inputs
// are driven unknown whenever their valid or select is low, as a real source
// may leave them.
//
// The output stream's tready is unknown throughout, because nothing runs and
// no output may depend on it. Held at 1, it would let an output register
// without reset take a known value from its reset neighbours during the reset.
//
// The run covers a read of STATUS in the refusal window after the core
// reset (PSLVERR, data 0) and a read after it, which must show idle.
//
// The device is lmm_stepper unless the simulator defines LMM_DUT, the top
// module of a part with the same ports, such as lmm_stepper_f60.
//
// scan_out is 0 in the RTL and the synthesized netlist. After stitching it
// shows the last flop of each chain, which has no reset, and is defined
// only in a shift (interface specification, section 1, note 1). The
// plusarg +scan_stitched leaves scan_out out of the check on such a netlist.
`timescale 1ns / 1ps

`ifndef LMM_DUT
`define LMM_DUT lmm_stepper
`endif
`define LMM_STRING(name) `"name`"

module lmm_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Timing
  // ---------------------------------------------------------------------------

  // Core clock 937.5 MHz, APB clock 250 MHz, phases unrelated
  localparam real CLK_HALF_NS    = 1.066667 / 2.0;
  localparam real PCLK_HALF_NS   = 2.0;
  localparam real PCLK_OFFSET_NS = 0.37;

  // Minimum reset length of the specification: 8 apb_pclk cycles
  localparam real RESET_NS = 32.0;

  // Length of the check after the release, in apb_pclk cycles
  localparam int CHECK_PCLK_CYCLES = 300;

  // The early read starts at the first apb_pclk edge after the release; the
  // late one well after the 4-cycle refusal window
  localparam int LATE_READ_CYCLE = 24;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0004;

  // An access completes in 4 to 8 apb_pclk cycles
  localparam int ACCESS_LIMIT = 16;

  localparam int MAX_REPORTS = 20;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        clk               = 1'b0;
  logic        rst_n             = 1'b0;
  logic [63:0] s_axis_nrm_tdata  = 'x;
  logic        s_axis_nrm_tvalid = 1'b0;
  logic        s_axis_nrm_tready;
  logic [63:0] m_axis_fwd_tdata;
  logic        m_axis_fwd_tvalid;
  logic        m_axis_fwd_tlast;
  logic        m_axis_fwd_tready = 1'bx;
  logic        apb_pclk          = 1'b0;
  logic        apb_presetn       = 1'b0;
  logic        apb_psel          = 1'b0;
  logic        apb_penable       = 1'b0;
  logic        apb_pwrite        = 1'bx;
  logic [11:0] apb_paddr         = 'x;
  logic [31:0] apb_pwdata        = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en           = 1'b0;
  logic [7:0]  scan_in           = 'x;
  logic [7:0]  scan_out;

  `LMM_DUT dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) apb_pclk = ~apb_pclk;
  end

  bit released    = 1'b0;
  int pclk_cycles = 0;

  initial begin
    #(RESET_NS);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    released    = 1'b1;
    $display("XCHECK resets released at %.3f ns", $realtime);
  end

  always @(posedge apb_pclk) begin
    if (released) begin
      pclk_cycles++;
    end
  end

  // ---------------------------------------------------------------------------
  // Error count
  // ---------------------------------------------------------------------------

  int errors  = 0;
  int samples = 0;

  function automatic void fault(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("XCHECK at %.3f ns: %s", $realtime, text);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock outputs, sampled mid-cycle
  // ---------------------------------------------------------------------------

  bit scan_stitched;

  initial begin
    $display("XCHECK device %s", `LMM_STRING(`LMM_DUT));
    scan_stitched = $test$plusargs("scan_stitched");
    if (scan_stitched) begin
      $display("XCHECK scan_out left out: stitched netlist, defined only in a shift");
    end
  end

  always @(negedge clk) begin
    if (released) begin
      samples++;
      if ($isunknown(s_axis_nrm_tready)) fault($sformatf("s_axis_nrm_tready is %b", s_axis_nrm_tready));
      if ($isunknown(m_axis_fwd_tvalid)) fault($sformatf("m_axis_fwd_tvalid is %b", m_axis_fwd_tvalid));
      if ($isunknown(m_axis_fwd_tlast))  fault($sformatf("m_axis_fwd_tlast is %b", m_axis_fwd_tlast));
      if (!scan_stitched && $isunknown(scan_out)) fault($sformatf("scan_out is %b", scan_out));

      // Nothing is running, so neither stream may move
      if (s_axis_nrm_tready !== 1'b0) fault("s_axis_nrm_tready is not 0 without a run");
      if (m_axis_fwd_tvalid !== 1'b0) fault("m_axis_fwd_tvalid is not 0 without a run");

      // tdata and tlast are 0 while tvalid is 0
      if (m_axis_fwd_tvalid !== 1'b1) begin
        if (m_axis_fwd_tdata !== 64'd0) fault($sformatf("m_axis_fwd_tdata is %h while tvalid is 0", m_axis_fwd_tdata));
        if (m_axis_fwd_tlast !== 1'b0)  fault($sformatf("m_axis_fwd_tlast is %b while tvalid is 0", m_axis_fwd_tlast));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB clock outputs, sampled mid-cycle
  // ---------------------------------------------------------------------------

  // Set by the master in the access phase of a read
  bit read_phase = 1'b0;

  always @(negedge apb_pclk) begin
    if (released) begin
      samples++;
      if ($isunknown(apb_pready))  fault($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fault($sformatf("apb_pslverr is %b", apb_pslverr));
      if (!scan_stitched && $isunknown(scan_out)) fault($sformatf("scan_out is %b at apb_pclk", scan_out));

      // PRDATA outside and inside a read's completing cycle
      if (!(read_phase && apb_pready === 1'b1) && apb_prdata !== 32'd0) begin
        fault($sformatf("apb_prdata is %h outside a read's completing cycle", apb_prdata));
      end
      if (read_phase && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        fault($sformatf("apb_prdata is %h in a read's completing cycle", apb_prdata));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // One read: setup phase, access phase until PREADY. Address and write data
  // are unknown outside the access.
  int access_cycles;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic slave_error);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    read_phase  <= 1'b1;
    access_cycles = 0;
    do begin
      @(posedge apb_pclk);
      access_cycles++;
    end while (apb_pready !== 1'b1 && access_cycles < ACCESS_LIMIT);
    if (apb_pready !== 1'b1) begin
      fault($sformatf("a read of %h did not complete in %0d cycles", address, ACCESS_LIMIT));
    end
    data        = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
    read_phase  <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] status;
  logic        status_error;

  initial begin
    wait (released);

    // Read in the refusal window: PSLVERR and data 0
    @(posedge apb_pclk);
    apb_read(ADDR_STATUS, status, status_error);
    $display("XCHECK early STATUS read: data %h, pslverr %b", status, status_error);
    if (status_error !== 1'b1) fault("a read in the refusal window after rst_n completed without PSLVERR");
    if (status !== 32'd0)      fault($sformatf("a refused read returned %h", status));

    // Read after the window: idle, no error
    wait (pclk_cycles >= LATE_READ_CYCLE);
    @(posedge apb_pclk);
    apb_read(ADDR_STATUS, status, status_error);
    $display("XCHECK late STATUS read: data %h, pslverr %b", status, status_error);
    if (status_error !== 1'b0)  fault("the STATUS read after reset completed with PSLVERR");
    if (status !== STATUS_IDLE) fault($sformatf("STATUS reads %h after reset, expected %h (idle)", status, STATUS_IDLE));

    // Idle to the end of the window
    wait (pclk_cycles >= CHECK_PCLK_CYCLES);

    if (errors == 0) begin
      $display("XCHECK PASS: %0d samples over %0d apb_pclk cycles after reset, no unknown output", samples, CHECK_PCLK_CYCLES);
    end else begin
      $error("XCHECK FAIL: %0d faults in %0d samples", errors, samples);
    end
    $finish;
  end

endmodule
