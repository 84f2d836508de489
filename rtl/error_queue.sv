// Error record queue

module error_queue
  import sed_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANES-1:0]          err_valid,
  output logic [LANES-1:0]          err_ready,
  input  error_record_t [LANES-1:0] err,
  output logic                      out_valid,
  input  logic                      out_ready,
  output error_record_t             out_record,
  input  bist_bus_t                 bist,
  input  logic                      scan_en,
  output logic                      bist_fail,
  output logic                      empty,
  output logic                      busy
);

  localparam int DEPTH = 512;
  localparam int READ_LATENCY = 3;
  localparam int PREFETCH_DEPTH = 4;

  // Arbitration into the queue
  logic [9:0]       used;
  logic             space;
  logic [LANES-1:0] grant;
  logic             granted;
  error_record_t    winner;

  assign space = used != 10'(DEPTH) && !bist.active;

  round_robin_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (err_valid & {LANES{space}}),
    .advance (space),
    .grant   (grant)
  );

  assign err_ready = grant;
  assign granted = |grant;

  always_comb begin
    winner = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        winner = winner | err[lane];
      end
    end
  end

  // Write stage
  logic          write_valid;
  error_record_t write_record;
  logic [8:0]    write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_record <= '0;
      write_address <= '0;
    end else begin
      write_valid <= granted;
      if (granted) begin
        write_record <= winner;
      end
      if (write_valid) begin
        write_address <= write_address + 9'd1;
      end
    end
  end

  // Read issue, limited by the prefetch space
  logic [9:0]              stored;
  logic [8:0]              read_address;
  logic [READ_LATENCY-1:0] track_valid;
  logic [2:0]              prefetch_count;
  logic [3:0]              in_flight;
  logic                    read_go;

  assign in_flight = 4'(track_valid[0]) + 4'(track_valid[1]) + 4'(track_valid[2]);
  assign read_go = stored != '0 && 4'(prefetch_count) + in_flight < 4'(PREFETCH_DEPTH);

  // A word is readable from the cycle after its write is presented, so
  // port B never reads the address that port A writes in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      stored <= '0;
      read_address <= '0;
      track_valid <= '0;
    end else begin
      used <= used + 10'(granted) - 10'(read_go);
      stored <= stored + 10'(write_valid) - 10'(read_go);
      if (read_go) begin
        read_address <= read_address + 9'd1;
      end
      track_valid <= {track_valid[READ_LATENCY-2:0], read_go};
    end
  end

  // Macro
  logic [31:0] ram_rdata;
  logic [31:0] unused_a_rdata;

  sram_2p_512x32 u_ram (
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_clk     (clk),
    .a_en      (write_valid),
    .a_we      (1'b1),
    .a_addr    (write_address),
    .a_wdata   (write_record),
    .a_rdata   (unused_a_rdata),
    .b_clk     (clk),
    .b_en      (read_go),
    .b_we      (1'b0),
    .b_addr    (read_address),
    .b_wdata   (32'd0),
    .b_rdata   (ram_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Prefetch buffer
  error_record_t [PREFETCH_DEPTH-1:0] prefetch;
  logic [1:0]                         prefetch_head;
  logic [1:0]                         prefetch_tail;
  logic                               push;
  logic                               pop;

  assign push = track_valid[READ_LATENCY-1];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      if (push) begin
        prefetch[prefetch_tail] <= ram_rdata;
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(push) - 3'(pop);
    end
  end

  assign out_valid = prefetch_count != '0;
  assign out_record = prefetch[prefetch_head];

  assign empty = used == '0 && track_valid == '0 && prefetch_count == '0;
  assign busy = !empty || (|err_valid);

endmodule
