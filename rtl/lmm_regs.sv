// ---------------------------------------------------------------------------
// lmm_regs.sv: register file and acknowledge side of the handshake
// ---------------------------------------------------------------------------

// The register file of the interface specification, on the core clock. An
// access arrives as a toggle from the APB slave. Its address, direction and
// write data are copied at arrival, so every path from the APB clock ends on
// a register that the synchronized toggle enables. The access executes one
// cycle later: it writes, sends a command or samples the engine's state, and
// the acknowledge toggle flips with the read data and error flag, which
// stay unchanged until the next access. A loading-window command
// acknowledges only when the loading memory reports it done.
//
// The registers reset with the core alone. The handshake state also resets
// with the APB slave, so an access cut off by either reset is dropped whole.
module lmm_regs
  import lmm_pkg::*;
#(
  parameter int MAX_FORWARDS = 40,
  localparam int ROW_BITS    = row_bits(MAX_FORWARDS)
)
(
  input  logic         clk,
  input  logic         rst,
  input  logic         handshake_rst,

  // Request from the APB clock, held while its toggle crosses
  input  logic         req_toggle,
  input  logic [11:2]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,

  // Acknowledge, held until the next request
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,

  // Scheduler, commands as one-cycle pulses
  output logic         cmd_run,
  output logic         cmd_pause,
  output logic         cmd_clear,
  output logic         sat_pause,
  output logic [5:0]   num_fwd,
  output logic [5:0]   num_steps,
  output logic [27:0]  path_count,
  input  logic         run_bit,
  input  logic         running,
  input  logic         paused,
  input  logic         idle,
  input  logic         done,
  input  logic         error,
  input  logic [27:0]  paths_done,
  input  logic [31:0]  cycles,
  input  logic [31:0]  stalls,
  input  logic [5:0]   sat_points,

  // Loading window: one-cycle ld_write or ld_read, answered by a one-cycle
  // ld_done with the row on ld_rdata in that cycle
  output logic         ld_write,
  output logic         ld_read,
  output logic [ROW_BITS-1:0] ld_index,
  output logic [3:0][31:0] ld_wdata,
  input  logic [127:0] ld_rdata,
  input  logic         ld_done,

  // Initial curve: x0_index addresses the write and the read, and x0_rdata
  // follows x0_index within the cycle
  output logic         x0_write,
  output logic [5:0]   x0_index,
  output logic [23:0]  x0_wdata,
  input  logic [23:0]  x0_rdata
);

  // Word addresses, byte address bits [11:2]
  localparam logic [11:2] ADDR_INFO       = 10'h000;
  localparam logic [11:2] ADDR_CTRL       = 10'h001;
  localparam logic [11:2] ADDR_STATUS     = 10'h002;
  localparam logic [11:2] ADDR_NUM_FWD    = 10'h003;
  localparam logic [11:2] ADDR_NUM_STEPS  = 10'h004;
  localparam logic [11:2] ADDR_PATH_COUNT = 10'h005;
  localparam logic [11:2] ADDR_PATHS_DONE = 10'h006;
  localparam logic [11:2] ADDR_CYCLES     = 10'h007;
  localparam logic [11:2] ADDR_STALLS     = 10'h008;
  localparam logic [11:2] ADDR_LD_INDEX   = 10'h009;
  localparam logic [11:2] ADDR_LD_CMD     = 10'h00A;
  localparam logic [11:2] ADDR_SAT_POINTS = 10'h010;
  localparam logic [11:4] ADDR_LD_DATA    = 8'h03;
  localparam logic [11:8] ADDR_X0         = 4'h1;

  // INFO: REVISION in [31:24], the major release in [31:28] and the minor in
  // [27:24]; releases before 1.2 read 0 there
  localparam logic [3:0]  REVISION_MAJOR = 4'd1;
  localparam logic [3:0]  REVISION_MINOR = 4'd2;
  localparam logic [31:0] INFO_VALUE = {REVISION_MAJOR, REVISION_MINOR, 8'(MAX_FORWARDS), 8'(NUM_SLOTS), 4'd0, 4'(NUM_FACTORS)};

  logic         req_synced;
  logic         req_seen;
  logic         arrival;
  logic         access_valid;
  logic [11:2]  access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;

  logic         select_info;
  logic         select_ctrl;
  logic         select_status;
  logic         select_num_fwd;
  logic         select_num_steps;
  logic         select_path_count;
  logic         select_paths_done;
  logic         select_cycles;
  logic         select_stalls;
  logic         select_ld_index;
  logic         select_ld_cmd;
  logic         select_sat_points;
  logic         saturated;
  logic         select_ld_data;
  logic         select_x0;
  logic         known;
  logic         read_only;
  logic         protected_write;
  logic         access_error;
  logic         write_accepted;
  logic         window_command;
  logic [31:0]  read_data;
  logic [1:0]   ld_word;

  logic         window_busy;
  logic         window_reading;
  logic         window_done;

  // Request toggle
  lmm_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst      (handshake_rst),
    .async_in (req_toggle),
    .sync_out (req_synced)
  );

  assign arrival = req_synced != req_seen;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      req_seen     <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      req_seen     <= req_synced;
      access_valid <= arrival;
    end
  end

  // Request copy
  always_ff @(posedge clk) begin
    if (arrival) begin
      access_addr  <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  // Decode
  assign select_info       = access_addr == ADDR_INFO;
  assign select_ctrl       = access_addr == ADDR_CTRL;
  assign select_status     = access_addr == ADDR_STATUS;
  assign select_num_fwd    = access_addr == ADDR_NUM_FWD;
  assign select_num_steps  = access_addr == ADDR_NUM_STEPS;
  assign select_path_count = access_addr == ADDR_PATH_COUNT;
  assign select_paths_done = access_addr == ADDR_PATHS_DONE;
  assign select_cycles     = access_addr == ADDR_CYCLES;
  assign select_stalls     = access_addr == ADDR_STALLS;
  assign select_ld_index   = access_addr == ADDR_LD_INDEX;
  assign select_ld_cmd     = access_addr == ADDR_LD_CMD;
  assign select_sat_points = access_addr == ADDR_SAT_POINTS;
  assign select_ld_data    = access_addr[11:4] == ADDR_LD_DATA;
  assign select_x0         = (access_addr[11:8] == ADDR_X0) && (access_addr[7:2] < 6'(MAX_FORWARDS));

  assign ld_word  = access_addr[3:2];
  assign x0_index = access_addr[7:2];
  assign x0_wdata = access_wdata[23:0];

  // Error rules
  assign known = select_info
              || select_ctrl
              || select_status
              || select_num_fwd
              || select_num_steps
              || select_path_count
              || select_paths_done
              || select_cycles
              || select_stalls
              || select_ld_index
              || select_ld_cmd
              || select_sat_points
              || select_ld_data
              || select_x0;

  assign read_only = select_info
                  || select_status
                  || select_paths_done
                  || select_cycles
                  || select_stalls
                  || select_sat_points;

  assign protected_write = select_num_fwd
                        || select_num_steps
                        || select_path_count
                        || select_ld_index
                        || select_ld_cmd
                        || select_ld_data
                        || select_x0;

  assign access_error = !known
                     || (access_write && read_only)
                     || (!access_write && select_ld_cmd)
                     || (access_write && protected_write && !idle);
  // No write loads a register in a cycle of the handshake reset, as no command pulse leaves in one.
  assign write_accepted = access_valid && access_write && !access_error && !handshake_rst;
  assign window_command = write_accepted && select_ld_cmd && (access_wdata[1:0] != 2'b00);

  // STATUS bit 5: some point clamped in this run
  assign saturated = sat_points != 6'd0;

  // Read data
  always_comb begin
    read_data = '0;
    case (1'b1)
      select_info:       read_data = INFO_VALUE;
      select_ctrl:       read_data[2:0] = {sat_pause, 1'b0, run_bit};
      select_status:     read_data[5:0] = {saturated, error, done, idle, paused, running};
      select_num_fwd:    read_data[5:0] = num_fwd;
      select_num_steps:  read_data[5:0] = num_steps;
      select_path_count: read_data[27:0] = path_count;
      select_paths_done: read_data[27:0] = paths_done;
      select_cycles:     read_data = cycles;
      select_stalls:     read_data = stalls;
      select_ld_index:   read_data[ROW_BITS-1:0] = ld_index;
      select_sat_points: read_data[5:0] = sat_points;
      select_ld_data:    read_data = ld_wdata[ld_word];
      select_x0:         read_data[23:0] = x0_rdata;
    endcase
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      num_fwd    <= '0;
      num_steps  <= '0;
      path_count <= '0;
      ld_index   <= '0;
    end else if (write_accepted) begin
      if (select_num_fwd) begin
        num_fwd <= access_wdata[5:0];
      end
      if (select_num_steps) begin
        num_steps <= access_wdata[5:0];
      end
      if (select_path_count) begin
        path_count <= access_wdata[27:0];
      end
      if (select_ld_index) begin
        ld_index <= access_wdata[ROW_BITS-1:0];
      end
    end
  end

  // CTRL bit 2, sat_pause: every served CTRL write writes it
  always_ff @(posedge clk) begin
    if (rst) begin
      sat_pause <= 1'b0;
    end else if (write_accepted && select_ctrl) begin
      sat_pause <= access_wdata[2];
    end
  end

  // Loading window
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_wdata <= '0;
    end else if (window_done && window_reading) begin
      ld_wdata <= ld_rdata;
    end else if (write_accepted && select_ld_data) begin
      ld_wdata[ld_word] <= access_wdata;
    end
  end

  // Window command
  assign window_done = window_busy && ld_done;

  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      window_busy <= 1'b0;
    end else if (window_command) begin
      window_busy <= 1'b1;
    end else if (ld_done) begin
      window_busy <= 1'b0;
    end
  end

  // LD_CMD with both bits set writes the row and leaves the window unchanged.
  always_ff @(posedge clk) begin
    if (window_command) begin
      window_reading <= !access_wdata[0];
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      cmd_run   <= 1'b0;
      cmd_pause <= 1'b0;
      cmd_clear <= 1'b0;
      ld_write  <= 1'b0;
      ld_read   <= 1'b0;
      x0_write  <= 1'b0;
    end else begin
      cmd_run   <= write_accepted && select_ctrl && access_wdata[0] && !access_wdata[1];
      cmd_pause <= write_accepted && select_ctrl && !access_wdata[0] && !access_wdata[1];
      cmd_clear <= write_accepted && select_ctrl && access_wdata[1];
      ld_write  <= window_command && access_wdata[0];
      ld_read   <= window_command && !access_wdata[0];
      x0_write  <= write_accepted && select_x0;
    end
  end

  // Acknowledge toggle
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      ack_toggle <= 1'b0;
    end else if ((access_valid && !window_command) || window_done) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Read data is zero for a write and for an error.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      ack_error <= access_error;
      ack_rdata <= (access_write || access_error) ? '0 : read_data;
    end
  end

endmodule
