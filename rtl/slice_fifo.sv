// Slice FIFO

module slice_fifo
  import sed_pkg::*;
(
  input  logic        wr_clk,
  input  logic        rd_clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic        wr_descriptor,
  input  logic [31:0] wr_data,
  output logic [9:0]  wr_free,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_pending,
  input  bist_bus_t   bist,
  input  logic        scan_en,
  output logic        bist_fail
);

  localparam int DEPTH = 512;
  localparam int READ_LATENCY = 3;
  localparam int BUFFER = 4;

  // Write side
  // Every segment's payload follows a reserved word, which its descriptor
  // fills last and so releases the whole segment to the read side at once.
  logic [9:0] write_pointer;
  logic [9:0] commit_pointer;
  logic [9:0] write_pointer_next;
  logic [9:0] read_pointer;
  logic [8:0] write_address;

  assign write_address = wr_descriptor ? commit_pointer[8:0] : write_pointer[8:0];
  assign write_pointer_next = write_pointer + 10'(wr_valid);

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd1;
      commit_pointer <= '0;
      wr_free <= 10'(DEPTH - 1);
    end else begin
      write_pointer <= write_pointer_next;
      if (wr_valid && wr_descriptor) begin
        commit_pointer <= write_pointer;
      end
      wr_free <= 10'(DEPTH) - (write_pointer_next - read_pointer);
    end
  end

  // Read side
  logic [READ_LATENCY-1:0]        in_flight;
  logic [BUFFER-1:0][31:0]        buffer;
  logic [1:0]                     buffer_head;
  logic [2:0]                     buffer_count;
  logic [1:0]                     buffer_tail;
  logic                           issue;
  logic                           pop;
  logic                           arrive;
  logic [2:0]                     occupancy;
  logic [31:0]                    ram_rdata;

  assign pop = rd_valid && rd_ready;
  assign arrive = in_flight[READ_LATENCY-1];
  assign occupancy = buffer_count + 3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2]);
  // A read is issued in the cycle that rd_ready frees a buffer entry, so
  // rd_ready must come straight from a lane register.
  assign issue = read_pointer != commit_pointer && occupancy - 3'(pop) < 3'(BUFFER);
  assign buffer_tail = buffer_head + buffer_count[1:0];
  assign rd_valid = buffer_count != 3'd0;
  assign rd_data = buffer[buffer_head];
  assign rd_pending = read_pointer != commit_pointer || buffer_count != 3'd0 || |in_flight;

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      in_flight <= '0;
      buffer <= '0;
      buffer_head <= '0;
      buffer_count <= '0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      in_flight <= {in_flight[READ_LATENCY-2:0], issue};
      if (arrive) begin
        buffer[buffer_tail] <= ram_rdata;
      end
      if (pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + 3'(arrive) - 3'(pop);
    end
  end

  // Macro, port A written by the dispatcher and port B read by the lane
  logic [31:0] unused_rdata;

  sram_2p_512x32 u_ram (
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_clk     (wr_clk),
    .a_en      (wr_valid),
    .a_we      (1'b1),
    .a_addr    (write_address),
    .a_wdata   (wr_data),
    .a_rdata   (unused_rdata),
    .b_clk     (rd_clk),
    .b_en      (issue),
    .b_we      (1'b0),
    .b_addr    (read_pointer[8:0]),
    .b_wdata   (32'd0),
    .b_rdata   (ram_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

endmodule
