// ---------------------------------------------------------------------------
// lmm_ram_state.sv: wrapper of one 128x64 state macro
// ---------------------------------------------------------------------------

// The read and write enables are held off while scan_en is 1, so a scan
// shift never writes the macro. Both ports run on the core clock.
//
// With CLOCK_GATE set (lmm_stepper_f60), each port's clock pin is driven by
// a clock gate of the kit, opened by that port's enable, so rclk sees a
// rising edge only in a cycle that reads the macro and wclk only in one that
// writes it. The gates' test enable is tied low: in scan shift both enables
// are 0 and both clocks stay off. The gate is a strong cell, so that it
// drives the 25 fF clock pin within the clock-pin slew limit as the last
// stage of the pin's clock. Without CLOCK_GATE (the 40-forward parts) both
// pins take the core clock as in release 1.2.
module lmm_ram_state #(
  parameter bit CLOCK_GATE = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_enable;
  logic write_enable;
  logic read_clock;
  logic write_clock;

  assign read_enable  = read & ~scan_en;
  assign write_enable = write & ~scan_en;

  if (CLOCK_GATE) begin : gen_clock_gates
    ICGx2_ASAP7_75t_SL u_read_clock_gate (
      .CLK  (clk),
      .ENA  (read_enable),
      .SE   (1'b0),
      .GCLK (read_clock)
    );
    ICGx2_ASAP7_75t_SL u_write_clock_gate (
      .CLK  (clk),
      .ENA  (write_enable),
      .SE   (1'b0),
      .GCLK (write_clock)
    );
  end else begin : gen_clocks
    assign read_clock  = clk;
    assign write_clock = clk;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
