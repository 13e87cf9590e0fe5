// ---------------------------------------------------------------------------
// lmm_reset.sv: reset synchronizers for both clock domains
// ---------------------------------------------------------------------------

// Both reset pins are synchronized into both clock domains. The core reset
// and the APB reset each stay in their own domain. Either reset holds both
// ends of the APB handshake, so neither end can replay or invent a transfer
// after the other end alone was reset.
//
// The synchronizer flops have no reset and shift the pin level in. A flop
// reset by the pin it synchronizes would need an asynchronous reset, which
// the scan flops lack. Assertion therefore reaches each domain two edges
// after the pin falls, and both clocks must run during a reset.
module lmm_reset (
  input  logic clk,
  input  logic apb_pclk,
  input  logic rst_n,
  input  logic apb_presetn,

  // Core clock
  output logic core_rst,
  output logic core_handshake_rst,

  // APB clock
  output logic apb_rst,
  output logic apb_core_rst,
  output logic apb_handshake_rst
);

  logic [1:0] core_released;
  logic [1:0] apb_released;

  // Both pins into the core clock
  lmm_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({apb_presetn, rst_n}),
    .sync_out (core_released)
  );

  // Both pins into the APB clock
  lmm_sync #(
    .WIDTH (2)
  ) u_apb_sync (
    .clk      (apb_pclk),
    .rst      (1'b0),
    .async_in ({apb_presetn, rst_n}),
    .sync_out (apb_released)
  );

  // Core end
  assign core_rst           = !core_released[0];
  assign core_handshake_rst = !core_released[0] || !core_released[1];

  // APB end
  assign apb_rst            = !apb_released[1];
  assign apb_core_rst       = !apb_released[0];
  assign apb_handshake_rst  = !apb_released[0] || !apb_released[1];

endmodule
