// Map path unit testbench

`timescale 1ns / 1ps

module map_path_tb;
  import sed_pkg::*;

  localparam int LANES = 8;
  localparam int REQUESTERS = LANES + 1;
  localparam int STREAMS = STREAMS_PER_LANE * LANES;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.9215 clk = ~clk;

  // Requester side
  logic [REQUESTERS-1:0]       map_valid;
  logic [REQUESTERS-1:0]       map_ready;
  map_request_t [REQUESTERS-1:0] map_req;
  logic [LANES-1:0]            err_valid;
  logic [LANES-1:0]            err_ready;
  error_record_t [LANES-1:0]   err;

  // Internal links
  logic [LANES-1:0]            bank_valid;
  logic [LANES-1:0]            bank_ready;
  map_request_t [LANES-1:0]    bank_req;
  logic [LANES-1:0]            rec_valid;
  logic [LANES-1:0]            rec_ready;
  logic [LANES-1:0][63:0]      rec_data;
  logic [LANES-1:0]            rec_last;
  logic [LANES-1:0]            bank_busy;
  logic [LANES-1:0]            bank_bist_fail;
  logic                        queue_valid;
  logic                        queue_ready;
  error_record_t               queue_record;
  logic                        queue_bist_fail;
  logic                        queue_empty;
  logic                        queue_busy;
  logic                        crossbar_busy;

  // Report port
  logic [63:0] rpt_tdata;
  logic        rpt_tlast;
  logic        rpt_tvalid;
  logic        rpt_tready;
  logic        error_sent;
  logic [4:0]  error_stream;
  logic        map_sent;
  logic [4:0]  map_stream;
  logic        report_idle;

  logic      bist_end = 1'b0;
  bist_bus_t bist = '0;

  map_crossbar #(.LANES(LANES)) u_map_crossbar (
    .clk        (clk),
    .rst_n      (rst_n),
    .map_valid  (map_valid),
    .map_ready  (map_ready),
    .map_req    (map_req),
    .bank_valid (bank_valid),
    .bank_ready (bank_ready),
    .bank_req   (bank_req),
    .busy       (crossbar_busy)
  );

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    map_bank u_map_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_valid (bank_valid[b]),
      .req_ready (bank_ready[b]),
      .req       (bank_req[b]),
      .rec_valid (rec_valid[b]),
      .rec_ready (rec_ready[b]),
      .rec_data  (rec_data[b]),
      .rec_last  (rec_last[b]),
      .bist_end  (bist_end),
      .enable_rise (4'b0),
      .bist      (bist),
      .scan_en   (1'b0),
      .bist_fail (bank_bist_fail[b]),
      .busy      (bank_busy[b])
    );
  end

  error_queue #(.LANES(LANES)) u_error_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .err_valid  (err_valid),
    .err_ready  (err_ready),
    .err        (err),
    .out_valid  (queue_valid),
    .out_ready  (queue_ready),
    .out_record (queue_record),
    .bist       (bist),
    .scan_en    (1'b0),
    .bist_fail  (queue_bist_fail),
    .empty      (queue_empty),
    .busy       (queue_busy)
  );

  report_tx #(.LANES(LANES)) u_report_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .err_valid    (queue_valid),
    .err_ready    (queue_ready),
    .err_record   (queue_record),
    .map_valid    (rec_valid),
    .map_ready    (rec_ready),
    .map_data     (rec_data),
    .map_last     (rec_last),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (rpt_tready),
    .error_sent   (error_sent),
    .error_stream (error_stream),
    .map_sent     (map_sent),
    .map_stream   (map_stream),
    .idle         (report_idle)
  );

  // Stimulus buffers
  // Ring buffers stand in for arrays of queues, because Verilator 5.046
  // empties the whole queue of such an array on one pop_front or delete.
  localparam int BUFFER_DEPTH = 4096;

  map_request_t  map_pending [REQUESTERS][BUFFER_DEPTH];
  int            map_head [REQUESTERS];
  int            map_tail [REQUESTERS];
  error_record_t err_pending [LANES][BUFFER_DEPTH];
  int            err_head [LANES];
  int            err_tail [LANES];
  int            ready_percent = 100;
  int            failures = 0;

  task automatic send_map(input int requester, input map_request_t value);
    if (map_tail[requester] - map_head[requester] >= BUFFER_DEPTH) begin
      $fatal(1, "map_path_tb: stimulus buffer of requester %0d overflows", requester);
    end
    map_pending[requester][map_tail[requester] % BUFFER_DEPTH] = value;
    map_tail[requester]++;
  endtask

  task automatic send_error(input int lane, input error_record_t value);
    if (err_tail[lane] - err_head[lane] >= BUFFER_DEPTH) begin
      $fatal(1, "map_path_tb: error buffer of lane %0d overflows", lane);
    end
    err_pending[lane][err_tail[lane] % BUFFER_DEPTH] = value;
    err_tail[lane]++;
  endtask

  // Drive each requester from its buffer, taking the head on a handshake
  always @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      if (map_valid[r] && map_ready[r]) begin
        map_head[r]++;
      end
      map_valid[r] <= map_tail[r] != map_head[r] && rst_n;
      map_req[r] <= map_pending[r][map_head[r] % BUFFER_DEPTH];
    end
    for (int l = 0; l < LANES; l++) begin
      if (err_valid[l] && err_ready[l]) begin
        err_head[l]++;
      end
      err_valid[l] <= err_tail[l] != err_head[l] && rst_n;
      err[l] <= err_pending[l][err_head[l] % BUFFER_DEPTH];
    end
    rpt_tready <= $urandom_range(99) < ready_percent;
  end

  // Reference model of the banks, applied in each bank's acceptance order
  bit          model_damage [STREAMS][MB_LIMIT];
  bit          model_open [STREAMS];
  int          model_width [STREAMS];
  int          model_height [STREAMS];
  logic [2:0]  model_flags [STREAMS];
  int          model_number [STREAMS];
  logic [64:0] expect_map [STREAMS][BUFFER_DEPTH];
  int          expect_map_head [STREAMS];
  int          expect_map_tail [STREAMS];
  logic [31:0] expect_error [STREAMS][BUFFER_DEPTH];
  int          expect_error_head [STREAMS];
  int          expect_error_tail [STREAMS];
  int          records_expected = 0;

  task automatic expect_beat(input int stream, input logic [64:0] beat);
    if (expect_map_tail[stream] - expect_map_head[stream] >= BUFFER_DEPTH) begin
      $fatal(1, "map_path_tb: expected beats of stream %0d overflow", stream);
    end
    expect_map[stream][expect_map_tail[stream] % BUFFER_DEPTH] = beat;
    expect_map_tail[stream]++;
  endtask

  task automatic model_readout(input int stream);
    int          size;
    logic [63:0] header;
    logic [63:0] data;
    size = model_width[stream] * model_height[stream];
    header = {RECORD_MAP, 5'(stream),
              model_flags[stream][FLAG_END_NOT_SEEN],
              model_flags[stream][FLAG_PARTLY_PARSED],
              model_flags[stream][FLAG_DISCONTINUITY],
              8'(model_width[stream]), 8'(model_height[stream]), 16'd0,
              16'(model_number[stream])};
    expect_beat(stream, {size == 0, header});
    for (int beat = 0; beat * 64 < size; beat++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        data[bit_index] = beat * 64 + bit_index < size ?
                          model_damage[stream][beat * 64 + bit_index] : 1'b0;
      end
      expect_beat(stream, {(beat + 1) * 64 >= size, data});
    end
    model_open[stream] = 1'b0;
    records_expected++;
  endtask

  task automatic model_apply(input map_request_t request);
    int stream;
    int size;
    stream = int'(request.stream);
    size = model_width[stream] * model_height[stream];
    case (request.op)
      MAP_OPEN: begin
        if (request.first < 256 && request.last < 256 &&
            int'(request.first) * int'(request.last) <= MB_LIMIT) begin
          if (model_open[stream]) begin
            model_flags[stream][FLAG_END_NOT_SEEN] = 1'b1;
            model_readout(stream);
          end
          model_open[stream] = 1'b1;
          model_width[stream] = int'(request.first);
          model_height[stream] = int'(request.last);
          model_flags[stream] = request.flags;
          model_number[stream]++;
          for (int m = 0; m < MB_LIMIT; m++) begin
            model_damage[stream][m] = 1'b1;
          end
        end
      end
      MAP_CLEAR: begin
        if (model_open[stream]) begin
          for (int m = int'(request.first); m <= int'(request.last) && m < size; m++) begin
            model_damage[stream][m] = 1'b0;
          end
        end
      end
      MAP_CLOSE: begin
        if (model_open[stream]) begin
          model_flags[stream] = model_flags[stream] | request.flags;
          model_readout(stream);
        end
      end
      default: begin
        if (model_open[stream]) begin
          model_flags[stream] = model_flags[stream] | request.flags;
        end
      end
    endcase
  endtask

  // Requests must reach their bank once, in each requester's order
  map_request_t crossbar_expect [LANES][REQUESTERS][BUFFER_DEPTH];
  int           crossbar_head [LANES][REQUESTERS];
  int           crossbar_tail [LANES][REQUESTERS];
  int           bank_accepts [LANES];
  int           contention_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (map_valid[r] && map_ready[r]) begin
          int bank;
          bank = int'(map_req[r].stream) / 4;
          crossbar_expect[bank][r][crossbar_tail[bank][r] % BUFFER_DEPTH] = map_req[r];
          crossbar_tail[bank][r]++;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (err_valid[l] && err_ready[l]) begin
          int stream;
          stream = int'(err[l].stream);
          expect_error[stream][expect_error_tail[stream] % BUFFER_DEPTH] = err[l];
          expect_error_tail[stream]++;
          records_expected++;
        end
      end
      for (int b = 0; b < LANES; b++) begin
        int waiting;
        waiting = 0;
        for (int r = 0; r < REQUESTERS; r++) begin
          waiting += int'(map_valid[r] && int'(map_req[r].stream) / 4 == b);
        end
        if (waiting > 1) begin
          contention_cycles++;
        end
      end
      for (int b = 0; b < LANES; b++) begin
        if (bank_valid[b] && bank_ready[b]) begin
          int source;
          source = -1;
          for (int r = 0; r < REQUESTERS; r++) begin
            if (source < 0 && crossbar_tail[b][r] != crossbar_head[b][r] &&
                crossbar_expect[b][r][crossbar_head[b][r] % BUFFER_DEPTH] === bank_req[b]) begin
              source = r;
            end
          end
          if (source < 0) begin
            $error("bank %0d got a request that no requester sent: %h", b, bank_req[b]);
            failures++;
          end else begin
            crossbar_head[b][source]++;
          end
          bank_accepts[b]++;
          model_apply(bank_req[b]);
        end
      end
    end
  end

  // Report port checker
  int          records_seen = 0;
  int          errors_sent_seen = 0;
  int          maps_sent_seen = 0;
  bit          in_record = 1'b0;
  int          record_stream;
  logic [64:0] expected_beat;
  logic [31:0] expected_error;

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_record && rpt_tvalid !== 1'b1) begin
        $error("rpt_tvalid fell inside a record");
        failures++;
      end
      if (error_sent) begin
        errors_sent_seen++;
      end
      if (map_sent) begin
        maps_sent_seen++;
      end
      if (rpt_tvalid && rpt_tready) begin
        if (!in_record) begin
          record_stream = rpt_tdata[63:56] == RECORD_ERROR ? int'(rpt_tdata[31:27]) :
                          int'(rpt_tdata[55:51]);
        end
        if (!in_record && rpt_tdata[63:56] == RECORD_ERROR) begin
          if (expect_error_tail[record_stream] == expect_error_head[record_stream]) begin
            $error("unexpected error record %h", rpt_tdata);
            failures++;
          end else begin
            expected_error = expect_error[record_stream][expect_error_head[record_stream] % BUFFER_DEPTH];
            expect_error_head[record_stream]++;
            if (rpt_tdata !== {RECORD_ERROR, 24'd0, expected_error} || rpt_tlast !== 1'b1) begin
              $error("error record %h, expected %h", rpt_tdata, expected_error);
              failures++;
            end
          end
        end else if (expect_map_tail[record_stream] == expect_map_head[record_stream]) begin
          $error("unexpected map beat %h of stream %0d", rpt_tdata, record_stream);
          failures++;
        end else begin
          expected_beat = expect_map[record_stream][expect_map_head[record_stream] % BUFFER_DEPTH];
          expect_map_head[record_stream]++;
          if ({rpt_tlast, rpt_tdata} !== expected_beat) begin
            $error("stream %0d map beat %h last %b, expected %h last %b", record_stream,
                   rpt_tdata, rpt_tlast, expected_beat[63:0], expected_beat[64]);
            failures++;
          end
        end
        in_record = !rpt_tlast;
        if (rpt_tlast) begin
          records_seen++;
        end
      end
    end
  end

  // Helpers
  function automatic map_request_t request(input map_op_t op, input int stream,
                                           input int first, input int last,
                                           input logic [2:0] flags = 3'd0);
    request.stream = 5'(stream);
    request.op = op;
    request.first = 13'(first);
    request.last = 13'(last);
    request.flags = flags;
  endfunction

  function automatic error_record_t error(input int stream, input int code,
                                         input int address, input int picture);
    error.stream = 5'(stream);
    error.code = 6'(code);
    error.mb_address = 13'(address);
    error.picture = 8'(picture);
  endfunction

  function automatic bit quiet();
    quiet = 1'b1;
    for (int r = 0; r < REQUESTERS; r++) begin
      quiet = quiet && map_head[r] == map_tail[r];
    end
    for (int l = 0; l < LANES; l++) begin
      quiet = quiet && err_head[l] == err_tail[l];
    end
    for (int s = 0; s < STREAMS; s++) begin
      quiet = quiet && expect_map_head[s] == expect_map_tail[s] &&
              expect_error_head[s] == expect_error_tail[s];
    end
    quiet = quiet && bank_busy == '0 && !crossbar_busy && queue_empty && report_idle;
  endfunction

  task automatic drain(input string phase);
    int cycles;
    cycles = 0;
    repeat (4) @(posedge clk);
    while (!quiet() && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (!quiet()) begin
      $error("%s: not drained after %0d cycles", phase, TIMEOUT);
      failures++;
    end
    repeat (4) @(posedge clk);
    if (records_seen != records_expected) begin
      $error("%s: %0d records seen, %0d expected", phase, records_seen, records_expected);
      failures++;
    end
    if (errors_sent_seen + maps_sent_seen != records_seen) begin
      $error("%s: %0d sent events for %0d records", phase,
             errors_sent_seen + maps_sent_seen, records_seen);
      failures++;
    end
    $display("map_path_tb: %s done, %0d records so far, %0d failures", phase, records_seen, failures);
  endtask

  // Check that a stream reads out as expected without disturbing it
  task automatic close_all(input int requester);
    for (int s = 0; s < STREAMS; s++) begin
      send_map(requester, request(MAP_CLOSE, s, 0, 0));
    end
  endtask

  int stream_owner [STREAMS];
  int waiting;

  initial begin
    map_valid = '0;
    err_valid = '0;
    map_req = '0;
    err = '0;
    rpt_tready = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      model_number[s] = -1;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    $display("map_path_tb: reset released");

    // Small picture on stream 5: open, clear two ranges, close
    send_map(1, request(MAP_OPEN, 5, 5, 3));
    send_map(1, request(MAP_CLEAR, 5, 0, 3));
    send_map(1, request(MAP_CLEAR, 5, 7, 9));
    send_map(1, request(MAP_CLOSE, 5, 0, 0));
    drain("small picture");

    // Two requesters clear ranges of one bank in the same cycle
    send_map(0, request(MAP_OPEN, 8, 40, 30));
    send_map(2, request(MAP_OPEN, 9, 20, 10));
    drain("open bank 2");
    send_map(0, request(MAP_CLEAR, 8, 100, 563));
    send_map(2, request(MAP_CLEAR, 9, 3, 130));
    send_map(0, request(MAP_CLEAR, 8, 1000, 1000));
    send_map(2, request(MAP_CLEAR, 9, 199, 199));
    send_map(0, request(MAP_CLOSE, 8, 0, 0, 3'b100));
    send_map(2, request(MAP_CLOSE, 9, 0, 0));
    drain("same-cycle clears");
    if (contention_cycles == 0) begin
      $error("same-cycle clears: no two requesters met at one bank");
      failures++;
    end

    // 1920x1088 picture (8,160 macroblocks) beside three open neighbours
    send_map(3, request(MAP_OPEN, 12, 120, 68));
    send_map(4, request(MAP_OPEN, 13, 45, 36));
    send_map(5, request(MAP_OPEN, 14, 128, 64));
    send_map(6, request(MAP_OPEN, 15, 1, 1));
    for (int row = 0; row < 68; row++) begin
      if (row != 17 && row != 40) begin
        send_map(3, request(MAP_CLEAR, 12, row * 120, row * 120 + 119));
      end
    end
    send_map(3, request(MAP_CLEAR, 12, 17 * 120, 17 * 120 + 50));
    send_map(3, request(MAP_CLEAR, 12, 40 * 120 + 64, 40 * 120 + 64));
    send_map(5, request(MAP_CLEAR, 14, 8000, 8191));
    send_map(4, request(MAP_FLAG, 13, 0, 0, 3'b010));
    drain("full-size picture");
    send_map(3, request(MAP_CLOSE, 12, 0, 0));
    send_map(4, request(MAP_CLOSE, 13, 0, 0));
    send_map(5, request(MAP_CLOSE, 14, 0, 0));
    send_map(6, request(MAP_CLOSE, 15, 0, 0));
    drain("full-size readout");

    // Out-of-range requests: an oversize open, a clear past the picture,
    // a close and a flag of a stream with no open picture
    send_map(7, request(MAP_OPEN, 20, 128, 65));
    send_map(7, request(MAP_OPEN, 20, 300, 2));
    send_map(7, request(MAP_CLEAR, 20, 0, 8191));
    send_map(7, request(MAP_FLAG, 20, 0, 0, 3'b111));
    send_map(7, request(MAP_CLOSE, 20, 0, 0));
    send_map(7, request(MAP_OPEN, 21, 10, 10));
    send_map(7, request(MAP_CLEAR, 21, 90, 8191));
    send_map(7, request(MAP_CLEAR, 21, 100, 8191));
    send_map(7, request(MAP_OPEN, 21, 10, 11));
    send_map(7, request(MAP_CLOSE, 21, 0, 0));
    drain("out-of-range requests");

    // Random traffic on every bank, with errors, under backpressure
    ready_percent = 40;
    for (int s = 0; s < STREAMS; s++) begin
      stream_owner[s] = s % REQUESTERS;
    end
    for (int step = 0; step < 3000; step++) begin
      int s;
      int owner;
      int choice;
      int first;
      int span;
      s = $urandom_range(STREAMS - 1);
      owner = stream_owner[s];
      choice = $urandom_range(99);
      first = $urandom_range(8191);
      span = $urandom_range(300);
      if (choice < 8) begin
        send_map(owner, request(MAP_OPEN, s, $urandom_range(1, 120),
                                $urandom_range(1, 68), 3'($urandom_range(7))));
      end else if (choice < 70) begin
        send_map(owner, request(MAP_CLEAR, s, first,
                                first + span > 8191 ? 8191 : first + span));
      end else if (choice < 76) begin
        send_map(owner, request(MAP_CLOSE, s, 0, 0, 3'($urandom_range(7))));
      end else if (choice < 80) begin
        send_map(owner, request(MAP_FLAG, s, 0, 0, 3'($urandom_range(7))));
      end else begin
        send_error($urandom_range(LANES - 1),
                   error(s, $urandom_range(1, 20), $urandom_range(8191), $urandom_range(255)));
      end
      if ($urandom_range(99) < 3) begin
        stream_owner[s] = $urandom_range(REQUESTERS - 1);
      end
    end
    close_all(LANES);
    drain("random traffic");

    // Fill the error queue behind a stopped report port
    ready_percent = 0;
    for (int n = 0; n < 700; n++) begin
      send_error(n % LANES, error(n % STREAMS, 1 + n % 20, n, n));
    end
    repeat (3000) @(posedge clk);
    if (err_valid == '0) begin
      $error("queue full: every error record was taken with the report port stopped");
      failures++;
    end
    if (err_ready != '0) begin
      $error("queue full: err_ready still high");
      failures++;
    end
    waiting = 0;
    for (int l = 0; l < LANES; l++) begin
      waiting += err_tail[l] - err_head[l];
    end
    $display("map_path_tb: error queue holds back with %0d records waiting", waiting);
    ready_percent = 70;
    drain("error queue full");

    if (failures == 0) begin
      $display("map_path_tb: PASS, %0d records", records_seen);
      $finish;
    end else begin
      $fatal(1, "map_path_tb: FAIL, %0d failures", failures);
    end
  end

endmodule
