// State store unit testbench

`timescale 1ns / 1ps

module state_store_tb;
  import sed_pkg::*;

  localparam int LANES = 8;
  localparam int STREAMS = STREAMS_PER_LANE * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.9215 clk = ~clk;

  logic [LANES-1:0]                 st_req_valid;
  logic [LANES-1:0]                 st_req_ready;
  logic [LANES-1:0]                 st_req_write;
  logic [LANES-1:0][4:0]            st_req_stream;
  logic [LANES-1:0][STATE_WORD_BITS-1:0] st_req_wdata;
  logic [LANES-1:0][STATE_BITS-1:0] lane_state;
  logic [LANES-1:0]                 st_rsp_valid;
  logic [STATE_BITS-1:0]            st_rsp_data;
  logic [STREAMS-1:0]               enable_rise;
  logic                             bist_end;
  bist_bus_t                        bist;
  logic [1:0]                       bist_fail;
  logic                             busy;

  state_store #(.LANES(LANES)) u_state_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .st_req_valid  (st_req_valid),
    .st_req_ready  (st_req_ready),
    .st_req_write  (st_req_write),
    .st_req_stream (st_req_stream),
    .st_req_wdata  (st_req_wdata),
    .st_rsp_valid  (st_rsp_valid),
    .st_rsp_data   (st_rsp_data),
    .enable_rise   (enable_rise),
    .bist_end      (bist_end),
    .bist          (bist),
    .scan_en       (1'b0),
    .bist_fail     (bist_fail),
    .busy          (busy)
  );

  // Reference state, updated in grant order
  logic [STATE_BITS-1:0] model_state [STREAMS];
  bit                    model_valid [STREAMS];
  logic [STATE_BITS-1:0] lane_expect [LANES];
  bit                    lane_waiting [LANES];
  int                    lane_sent [LANES];
  int                    failures = 0;
  int                    responses = 0;
  int                    worst_latency = 0;
  int                    lane_start [LANES];
  int                    cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (st_rsp_valid[l]) begin
          if (!lane_waiting[l]) begin
            $error("lane %0d got a response it did not ask for", l);
            failures++;
          end else if (st_rsp_data !== lane_expect[l]) begin
            $error("lane %0d read %h, expected %h", l, st_rsp_data, lane_expect[l]);
            failures++;
          end
          if (cycle - lane_start[l] > worst_latency) begin
            worst_latency = cycle - lane_start[l];
          end
          lane_waiting[l] = 1'b0;
          responses++;
        end
      end
      if ($countones(st_req_ready) > 1) begin
        $error("more than one lane granted");
        failures++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (st_req_valid[l] && st_req_ready[l]) begin
          if (st_req_write[l]) begin
            model_state[st_req_stream[l]] = lane_state[l];
            model_valid[st_req_stream[l]] = 1'b1;
          end else begin
            lane_expect[l] = model_valid[st_req_stream[l]] ? model_state[st_req_stream[l]] : '0;
            lane_waiting[l] = 1'b1;
            lane_start[l] = cycle;
          end
          lane_sent[l]++;
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (enable_rise[s] || bist_end) begin
          model_valid[s] = 1'b0;
        end
      end
    end
  end

  // Lane requests
  function automatic logic [STATE_BITS-1:0] random_state();
    for (int w = 0; w < STATE_BITS / 32; w++) begin
      random_state[w * 32 +: 32] = $urandom();
    end
  endfunction

  // Drive at the falling edge and sample ready before the rising edge, so
  // the handshake does not depend on the order of processes at the edge
  task automatic lane_request(input int lane, input bit write, input int stream);
    @(negedge clk);
    st_req_valid[lane] = 1'b1;
    st_req_write[lane] = write;
    st_req_stream[lane] = 5'(stream);
    lane_state[lane] = write ? random_state() : '0;
    st_req_wdata[lane] = lane_state[lane][63:0];
    #1;
    while (!st_req_ready[lane]) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    st_req_valid[lane] = 1'b0;

    // Hand over words 1 to 3 in the three cycles after the grant
    if (write) begin
      for (int word = 1; word < STATE_BITS / STATE_WORD_BITS; word++) begin
        st_req_wdata[lane] = lane_state[lane][word * STATE_WORD_BITS +: STATE_WORD_BITS];
        @(negedge clk);
      end
    end
    st_req_wdata[lane] = '0;
    if (!write) begin
      while (!st_rsp_valid[lane]) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic idle_wait();
    repeat (2) @(posedge clk);
    while (busy) begin
      @(posedge clk);
    end
  endtask

  int stream_base;

  initial begin
    st_req_valid = '0;
    st_req_write = '0;
    st_req_stream = '0;
    st_req_wdata = '0;
    lane_state = '0;
    enable_rise = '0;
    bist_end = 1'b0;
    bist = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    $display("state_store_tb: reset released");

    // Reads before any write answer zeros
    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int lane = l;
        lane_request(lane, 1'b0, lane * 4 + 1);
      join_none
    end
    wait fork;
    idle_wait();
    $display("state_store_tb: unwritten reads done, %0d failures", failures);

    // Every lane writes, then reads another lane's stream
    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int lane = l;
        begin
          lane_request(lane, 1'b1, lane * 4);
          lane_request(lane, 1'b1, lane * 4 + 2);
        end
      join_none
    end
    wait fork;
    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int lane = l;
        begin
          lane_request(lane, 1'b0, ((lane + 3) % LANES) * 4);
          lane_request(lane, 1'b0, ((lane + 5) % LANES) * 4 + 2);
        end
      join_none
    end
    wait fork;
    idle_wait();
    $display("state_store_tb: write and read back done, %0d failures", failures);

    // An enable rise clears one stream, a write in the same cycle included
    @(negedge clk);
    enable_rise[8] = 1'b1;
    @(negedge clk);
    enable_rise = '0;
    lane_request(0, 1'b0, 8);
    lane_request(1, 1'b0, 10);
    fork
      lane_request(2, 1'b1, 12);
      begin
        @(negedge clk);
        enable_rise[12] = 1'b1;
        @(negedge clk);
        enable_rise = '0;
      end
    join
    lane_request(3, 1'b0, 12);
    idle_wait();
    $display("state_store_tb: enable rise done, %0d failures", failures);

    // BIST end clears every stream
    @(negedge clk);
    bist_end = 1'b1;
    @(negedge clk);
    bist_end = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_request(l, 1'b0, l * 4);
    end
    idle_wait();
    $display("state_store_tb: BIST end done, %0d failures", failures);

    // Random traffic from all lanes
    for (int l = 0; l < LANES; l++) begin
      fork
        automatic int lane = l;
        for (int n = 0; n < 300; n++) begin
          lane_request(lane, $urandom_range(1), $urandom_range(STREAMS - 1));
          repeat ($urandom_range(3)) @(posedge clk);
        end
      join_none
    end
    wait fork;
    idle_wait();
    $display("state_store_tb: random traffic done, %0d responses, worst read latency %0d cycles",
             responses, worst_latency);

    if (failures == 0) begin
      $display("state_store_tb: PASS");
      $finish;
    end else begin
      $fatal(1, "state_store_tb: FAIL, %0d failures", failures);
    end
  end

endmodule
