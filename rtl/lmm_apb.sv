// ---------------------------------------------------------------------------
// lmm_apb.sv: APB3 slave, request side of the handshake
// ---------------------------------------------------------------------------

// Every register lives on the core clock, so this slave only carries each
// access across. It holds the address, direction and write data in its own
// registers, flips the request toggle and waits for the acknowledge toggle,
// whose read data and error flag the core holds stable. While the core is in
// reset, and shortly after, an access completes at once with PSLVERR.
//
// A transfer starts on PSEL, in its setup phase or in its access phase: a
// master that leaves its own reset earlier than this slave may already be
// in its access phase when the slave sees it. The completing cycle, with
// PENABLE and PREADY high, starts none.
module lmm_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        handshake_rst,
  input  logic        core_in_reset,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request, held until acknowledged
  output logic        req_toggle,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,

  // Acknowledge from the core clock
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // The synchronizer shows the release of rst_n two or three edges late.
  // Three more cycles of refusal fail every access that starts less than
  // four cycles after the pin rises, as the interface specification asks.
  localparam logic [1:0] REFUSAL_CYCLES = 2'd3;

  logic [1:0] refusal_count;
  logic       core_refuses;
  logic       waiting;
  logic       transfer_start;
  logic       launch;
  logic       refusal;
  logic       ack_synced;
  logic       ack_arrived;
  logic       ack_accepted;

  // Core reset window
  always_ff @(posedge apb_pclk) begin
    if (core_in_reset) begin
      refusal_count <= REFUSAL_CYCLES;
    end else if (refusal_count != 2'd0) begin
      refusal_count <= refusal_count - 2'd1;
    end
  end

  assign core_refuses = core_in_reset || (refusal_count != 2'd0);

  // Transfer start
  assign transfer_start = apb_psel && !waiting && !(apb_penable && apb_pready);
  assign launch         = transfer_start && !core_refuses;
  assign refusal        = core_refuses && (transfer_start || waiting);

  // Request toggle
  always_ff @(posedge apb_pclk) begin
    if (handshake_rst) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  // Held request
  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      req_addr  <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // Acknowledge toggle
  lmm_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (apb_pclk),
    .rst      (handshake_rst),
    .async_in (ack_toggle),
    .sync_out (ack_synced)
  );

  assign ack_arrived  = waiting && (ack_synced == req_toggle);
  assign ack_accepted = ack_arrived && !core_refuses;

  // Outstanding request
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      waiting <= 1'b0;
    end else if (launch) begin
      waiting <= 1'b1;
    end else if (refusal || ack_accepted) begin
      waiting <= 1'b0;
    end
  end

  // Completion
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= refusal || ack_accepted;
      apb_pslverr <= refusal || (ack_accepted && ack_error);
    end
  end

  // Read data, zero outside a read's completing cycle
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      apb_prdata <= '0;
    end else if (ack_accepted) begin
      apb_prdata <= ack_rdata;
    end else if (apb_pready) begin
      apb_prdata <= '0;
    end
  end

endmodule
