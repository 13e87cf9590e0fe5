// ---------------------------------------------------------------------------
// lmm_scan_tb.sv: flush test of every scan chain
// ---------------------------------------------------------------------------

// Runs on the stitched netlist with the cell models. scan_en is 1 throughout
// and both clocks run in phase at the shift frequency. Every other input is
// unknown, since a shift must not depend on it.
//
// Each chain takes 0011 repeated until it is full, then a single one in a
// field of zeros. The phase of the 0011 run and the place of the one differ
// by chain, so two chains swapped at their ports also fail. After rising
// edge k, scan_out[c] must equal the bit shifted in at edge k - L + 1,
// inverted when the chain inverts (L flops, each driving QN only, plus any
// inverters on the path). Length and inversion come from the chain trace as
// plusargs chain_length_C and chain_invert_C.
//
// Every macro is filled at time 0 and watched during the shift by
// lmm_scan_macro_watch, bound into every macro model.
//
// The device is lmm_stepper with its nine macros unless the simulator
// defines LMM_DUT (the top module) and LMM_MACROS (its macro count), as the
// derivative lmm_stepper_f60 with its twelve macros needs.
`timescale 1ns / 1ps

`ifndef LMM_DUT
`define LMM_DUT lmm_stepper
`endif
`define LMM_STRING(name) `"name`"
`ifndef LMM_MACROS
`define LMM_MACROS 9
`endif

module lmm_scan_tb;

  localparam int  CHAINS         = 8;
  localparam int  MACROS         = `LMM_MACROS;
  localparam real SHIFT_HALF_NS  = 5.0;
  localparam int  FILL_MARGIN    = 8;
  localparam int  MAX_REPORTS    = 20;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        clk               = 1'b0;
  logic        rst_n             = 1'bx;
  logic [63:0] s_axis_nrm_tdata  = 'x;
  logic        s_axis_nrm_tvalid = 1'bx;
  logic        s_axis_nrm_tready;
  logic [63:0] m_axis_fwd_tdata;
  logic        m_axis_fwd_tvalid;
  logic        m_axis_fwd_tlast;
  logic        m_axis_fwd_tready = 1'bx;
  logic        apb_pclk          = 1'b0;
  logic        apb_presetn       = 1'bx;
  logic        apb_psel          = 1'bx;
  logic        apb_penable       = 1'bx;
  logic        apb_pwrite        = 1'bx;
  logic [11:0] apb_paddr         = 'x;
  logic [31:0] apb_pwdata        = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en           = 1'b1;
  logic [7:0]  scan_in           = '0;
  logic [7:0]  scan_out;

  `LMM_DUT dut (.*);

  // ---------------------------------------------------------------------------
  // Macro watches
  // ---------------------------------------------------------------------------

  bit shifting       = 1'b0;
  bit shift_over     = 1'b0;
  int macros_checked = 0;
  int macro_faults   = 0;

  bind fakeram_256x128 lmm_scan_macro_watch #(
    .WIDTH (128),
    .DEPTH (256)
  ) u_scan_watch (
    .clk      (clk),
    .enable   (ce_in),
    .write    (we_in),
    .contents (memory)
  );

  bind fakeram7_256x256 lmm_scan_macro_watch #(
    .WIDTH (256),
    .DEPTH (256)
  ) u_scan_watch (
    .clk      (clk),
    .enable   (ce_in),
    .write    (we_in),
    .contents (memory)
  );

  bind fakeregfile_128x64 lmm_scan_macro_watch #(
    .WIDTH (64),
    .DEPTH (128)
  ) u_scan_watch (
    .clk      (wclk),
    .enable   (ren_in),
    .write    (wen_in),
    .contents (memory)
  );

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int longest = 0;
  int fill;
  int shift_count;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), chain_invert[chain])) begin
        $fatal(1, "SCAN FAIL: no length or inversion for chain %0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has %0d flops", chain, chain_length[chain]);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    $display("SCAN device %s, %0d macros", `LMM_STRING(`LMM_DUT), MACROS);
    fill        = longest + FILL_MARGIN;
    shift_count = fill + 2 * CHAINS + longest + 1;
  end

  // Bit shifted into a chain at rising edge k
  function automatic logic pattern(input int chain, input int k);
    if (k < fill) begin
      return ((k + chain) % 4) >= 2;
    end
    return k == fill + 2 * chain + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int errors = 0;
  int compared [CHAINS];
  int one_seen [CHAINS];

  function automatic void fault(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $error("SCAN at %.1f ns: %s", $realtime, text);
    end
  endfunction

  initial begin
    logic expected;
    int   source;

    #1;
    shifting = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      one_seen[chain] = -1;
    end

    for (int k = 0; k < shift_count; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, k);
      end

      // Rising edge k of both clocks
      #(SHIFT_HALF_NS);
      clk      = 1'b1;
      apb_pclk = 1'b1;
      #(SHIFT_HALF_NS);
      clk      = 1'b0;
      apb_pclk = 1'b0;

      // The last flop now holds the bit of edge k - L + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = k - chain_length[chain] + 1;
        if (source >= 0) begin
          expected = pattern(chain, source) ^ chain_invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            fault($sformatf("chain %0d after edge %0d: scan_out %b, expected %b (bit of edge %0d)",
                            chain, k, scan_out[chain], expected, source));
          end
          if (source >= fill && scan_out[chain] === !chain_invert[chain] && one_seen[chain] < 0) begin
            one_seen[chain] = k;
          end
        end
      end
    end

    shifting   = 1'b0;
    shift_over = 1'b1;
    #1;

    // Chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %s, %0d bits compared, single one out after edge %0d (in at %0d)",
               chain, chain_length[chain], chain_invert[chain] ? "inverting" : "not inverting",
               compared[chain], one_seen[chain], fill + 2 * chain + 1);
    end

    // Macros
    if (macros_checked != MACROS) begin
      fault($sformatf("%0d macros watched, expected %0d", macros_checked, MACROS));
    end
    if (macro_faults != 0) begin
      fault($sformatf("%0d macro faults during the shift", macro_faults));
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains flushed in %0d shifts at 100 MHz, %0d macros unchanged",
               CHAINS, shift_count, macros_checked);
    end else begin
      $error("SCAN FAIL: %0d faults", errors);
    end
    $finish;
  end

endmodule
