// Register port crossing

module reg_port (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        core_irq
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_RELEASE
  } port_state_t;

  port_state_t state_q;
  logic        req_in_q;
  logic        req_level_q;
  logic        ack_q;
  logic [31:0] rdata_q;

  logic        hold_we_q;
  logic [9:0]  hold_address_q;
  logic [31:0] hold_wdata_q;

  logic        ack_sync;
  logic        core_ready_sync;
  logic        req_sync;
  logic        ack_level_q;
  logic [31:0] core_rdata_q;
  logic [3:0]  ready_count_q;
  logic        core_ready_q;

  logic [1:0]  unused_addr;

  assign unused_addr = reg_addr[1:0];

  // Register the request at the pin
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_in_q <= 1'b0;
    end else begin
      req_in_q <= reg_req;
    end
  end

  // Hold the request fields for the core side
  // These registers are left out of the port reset, because the core side
  // can still be sampling them when a port reset drops the transfer.
  always_ff @(posedge reg_clk) begin
    if (state_q == PORT_IDLE && req_in_q && !ack_sync && core_ready_sync) begin
      hold_we_q <= reg_we;
      hold_address_q <= reg_addr[11:2];
      hold_wdata_q <= reg_wdata;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state_q <= PORT_IDLE;
      req_level_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= 1'b0;
      rdata_q <= '0;
      case (state_q)
        PORT_IDLE: begin
          if (req_in_q && !ack_sync && core_ready_sync) begin
            req_level_q <= 1'b1;
            state_q <= PORT_BUSY;
          end
        end
        PORT_BUSY: begin
          if (ack_sync && core_ready_sync) begin
            req_level_q <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= core_rdata_q;
            state_q <= PORT_RELEASE;
          end
        end
        default: begin
          if (!req_in_q) begin
            state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // Bring the acknowledge level back
  // The core drops its acknowledge within three core_clk cycles of the request
  // falling, long before a port reset of minimum length ends, so clearing
  // this synchronizer with the port reset hides no acknowledge.
  sync_bit u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level_q),
    .q     (ack_sync)
  );

  // Bring the core reset state across
  // The port starts and acknowledges a transfer only while it sees the core
  // ready. After a port reset it takes the core as ready until the
  // synchronizer has sampled it.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_sync)
  );

  // Bring the interrupt across
  sync_bit u_irq_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_irq),
    .q     (reg_irq)
  );

  // Bring the request level into the core
  sync_bit u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level_q),
    .q     (req_sync)
  );

  // Hold off accesses after a core reset
  // The port can still take an acknowledge that it sampled just before the
  // reset, with that access's read data. Holding off for 16 core_clk cycles
  // keeps a repeat of the access from changing the read data while the port
  // takes it, and keeps core_ready_q low for longer than two reg_clk cycles,
  // so that the port sees every core reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready_count_q <= '0;
      core_ready_q <= 1'b0;
    end else if (!core_ready_q) begin
      ready_count_q <= ready_count_q + 4'd1;
      core_ready_q <= &ready_count_q;
    end
  end

  // Carry out one access for each request level
  assign access_valid = req_sync && !ack_level_q && core_ready_q;
  assign access_write = hold_we_q;
  assign access_address = hold_address_q;
  assign access_wdata = hold_wdata_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_level_q <= 1'b0;
    end else if (access_valid) begin
      ack_level_q <= 1'b1;
    end else if (!req_sync) begin
      ack_level_q <= 1'b0;
    end
  end

  // Keep the read data stable while the acknowledge level is high
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      core_rdata_q <= hold_we_q ? 32'd0 : access_rdata;
    end
  end

endmodule
