// Lane unit testbench
module lane_tb;
  import sed_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_EXPECTED = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = ~clk;

  logic                  rd_valid;
  logic [31:0]           rd_data;
  logic                  rd_ready;
  logic                  st_req_valid;
  logic                  st_req_ready;
  logic                  st_req_write;
  logic [4:0]            st_req_stream;
  logic [STATE_WORD_BITS-1:0] st_req_wdata;
  logic [1:0]            store_word;
  logic [4:0]            store_stream;
  logic                  st_rsp_valid;
  logic [STATE_BITS-1:0] st_rsp_data;
  logic                  map_valid;
  logic                  map_ready;
  map_request_t          map_req;
  logic                  err_valid;
  logic                  err_ready;
  error_record_t         err_rec;
  logic                  seg_done;
  logic [4:0]            seg_done_stream;
  logic                  busy;

  lane #(.LANE(0)) dut (.*);

  logic [31:0] words [MAX_WORDS];
  logic [35:0] expected_maps [MAX_EXPECTED];
  logic [31:0] expected_errors [MAX_EXPECTED];
  bit          map_taken [MAX_EXPECTED];
  bit          error_taken [MAX_EXPECTED];
  int          word_count;
  int          map_count;
  int          error_count;
  int          word_index;
  int          failures;
  int          segments_done;
  int          maps_seen;
  int          errors_seen;
  int          seed;
  string       case_dir;

  // Load the case
  initial begin
    int file;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    file = $fopen({case_dir, "/counts.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/counts.txt", case_dir);
    end
    if ($fscanf(file, "%d %d %d", word_count, map_count, error_count) != 3) begin
      $fatal(1, "counts.txt does not parse");
    end
    $fclose(file);
    $readmemh({case_dir, "/segments.hex"}, words, 0, word_count - 1);
    if (map_count > 0) $readmemh({case_dir, "/maps.hex"}, expected_maps, 0, map_count - 1);
    if (error_count > 0) $readmemh({case_dir, "/errors.hex"}, expected_errors, 0, error_count - 1);
    $display("lane_tb: %0d words, %0d map requests and %0d error records expected, seed %0d",
             word_count, map_count, error_count, seed);
  end

  // Slice FIFO model with random gaps
  logic fifo_gap;
  assign rd_valid = (word_index < word_count) && !fifo_gap;
  assign rd_data = rd_valid ? words[word_index] : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 0;
      fifo_gap <= 1'b0;
    end else begin
      if (rd_valid && rd_ready) word_index <= word_index + 1;
      fifo_gap <= ($urandom % 8) == 0;
    end
  end

  // State store model: all zeros until written
  logic [STATE_BITS-1:0] store [32];
  bit                    store_valid [32];
  logic [2:0]            response_delay;
  logic [4:0]            response_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 32; index++) store_valid[index] <= 1'b0;
      st_req_ready <= 1'b0;
      st_rsp_valid <= 1'b0;
      response_delay <= 3'd0;
      store_word <= 2'd0;
    end else begin
      st_req_ready <= ($urandom % 4) != 0;
      st_rsp_valid <= 1'b0;
      if (st_req_valid && st_req_ready) begin
        if (st_req_write) begin
          store[st_req_stream][63:0] <= st_req_wdata;
          store_valid[st_req_stream] <= 1'b1;
          store_stream <= st_req_stream;
          store_word <= 2'd1;
        end else begin
          response_delay <= 3'd4;
          response_stream <= st_req_stream;
        end
      end
      // Take words 1 to 3 in the three cycles after a write's grant
      if (store_word != 2'd0) begin
        store[store_stream][store_word * 64 +: 64] <= st_req_wdata;
        store_word <= store_word + 2'd1;
      end
      if (response_delay == 3'd1) begin
        st_rsp_valid <= 1'b1;
        st_rsp_data <= store_valid[response_stream] ? store[response_stream] : '0;
      end
      if (response_delay != 3'd0) response_delay <= response_delay - 3'd1;
    end
  end

  // Check outputs against the first open expectation of their stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ready <= 1'b0;
      err_ready <= 1'b0;
    end else begin
      map_ready <= ($urandom % 3) != 0;
      err_ready <= ($urandom % 3) != 0;
      if (map_valid && map_ready) begin
        automatic int found = -1;
        automatic logic [35:0] got = {map_req.stream, map_req.op, map_req.first, map_req.last, map_req.flags};
        maps_seen++;
        for (int index = 0; index < map_count; index++) begin
          if (found < 0 && !map_taken[index] && expected_maps[index][35:31] == map_req.stream) found = index;
        end
        if (found < 0 || expected_maps[found] != got) begin
          failures++;
          $display("lane_tb: FAIL map request stream %0d op %0d first %0d last %0d flags %0d, expected %h",
                   map_req.stream, map_req.op, map_req.first, map_req.last, map_req.flags,
                   found < 0 ? 36'd0 : expected_maps[found]);
        end else begin
          $display("lane_tb: map request stream %0d op %0d first %0d last %0d flags %0d",
                   map_req.stream, map_req.op, map_req.first, map_req.last, map_req.flags);
        end
        if (found >= 0) map_taken[found] = 1'b1;
      end
      if (err_valid && err_ready) begin
        automatic int found = -1;
        errors_seen++;
        for (int index = 0; index < error_count; index++) begin
          if (found < 0 && !error_taken[index] && expected_errors[index][31:27] == err_rec.stream) found = index;
        end
        if (found < 0 || expected_errors[found] != err_rec) begin
          failures++;
          $display("lane_tb: FAIL error record stream %0d code %0d address %0d picture %0d, expected %h",
                   err_rec.stream, err_rec.code, err_rec.mb_address, err_rec.picture,
                   found < 0 ? 32'd0 : expected_errors[found]);
        end else begin
          $display("lane_tb: error record stream %0d code %0d address %0d picture %0d",
                   err_rec.stream, err_rec.code, err_rec.mb_address, err_rec.picture);
        end
        if (found >= 0) error_taken[found] = 1'b1;
      end
      if (seg_done) segments_done++;
    end
  end

  // Run until the FIFO is empty and the lane is idle
  initial begin
    int idle_cycles;
    int cycles;
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    idle_cycles = 0;
    cycles = 0;
    while (idle_cycles < 50 && cycles < 200000) begin
      @(posedge clk);
      cycles++;
      idle_cycles = (busy || word_index < word_count) ? 0 : idle_cycles + 1;
      if (cycles % 1000 == 0) begin
        $display("lane_tb: cycle %0d, %0d of %0d words read, %0d segments done", cycles, word_index,
                 word_count, segments_done);
      end
    end
    if (cycles >= 200000) begin
      failures++;
      $display("lane_tb: FAIL time-out with %0d of %0d words read", word_index, word_count);
    end
    for (int index = 0; index < map_count; index++) begin
      if (!map_taken[index]) begin
        failures++;
        $display("lane_tb: FAIL missing map request %h", expected_maps[index]);
      end
    end
    for (int index = 0; index < error_count; index++) begin
      if (!error_taken[index]) begin
        failures++;
        $display("lane_tb: FAIL missing error record %h", expected_errors[index]);
      end
    end
    $display("lane_tb: %0d segments, %0d map requests, %0d error records in %0d cycles", segments_done,
             maps_seen, errors_seen, cycles);
    if (failures != 0) begin
      $fatal(1, "lane_tb: FAILED with %0d mismatches", failures);
    end
    $display("lane_tb: PASSED");
    $finish;
  end

endmodule
