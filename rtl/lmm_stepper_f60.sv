// ---------------------------------------------------------------------------
// lmm_stepper_f60.sv: long-tenor derivative, sixty forwards
// ---------------------------------------------------------------------------

// The stepper with 60 forwards: 2,048 loading rows in four 256x256 macros,
// eight state macros and an 11-bit LD_INDEX. Ports as lmm_stepper's. Each of
// the 20 SRAM clock pins is gated to the cycles that access its port.
module lmm_stepper_f60 (
  input  logic        clk,
  input  logic        rst_n,

  // Normals stream
  input  logic [63:0] s_axis_nrm_tdata,
  input  logic        s_axis_nrm_tvalid,
  output logic        s_axis_nrm_tready,

  // Updated log-forwards stream
  output logic [63:0] m_axis_fwd_tdata,
  output logic        m_axis_fwd_tvalid,
  output logic        m_axis_fwd_tlast,
  input  logic        m_axis_fwd_tready,

  // APB3
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan, stitched in the layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  lmm_stepper #(
    .MAX_FORWARDS     (60),
    .SRAM_CLOCK_GATES (1'b1)
  ) u_stepper (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_nrm_tdata  (s_axis_nrm_tdata),
    .s_axis_nrm_tvalid (s_axis_nrm_tvalid),
    .s_axis_nrm_tready (s_axis_nrm_tready),
    .m_axis_fwd_tdata  (m_axis_fwd_tdata),
    .m_axis_fwd_tvalid (m_axis_fwd_tvalid),
    .m_axis_fwd_tlast  (m_axis_fwd_tlast),
    .m_axis_fwd_tready (m_axis_fwd_tready),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
