// Input path unit testbench

`timescale 1ns / 1ps

module input_path_tb;
  import sed_pkg::*;

  localparam int LANES = 8;
  localparam int STREAMS = STREAMS_PER_LANE * LANES;
  localparam int SEGMENT_BYTES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // Stream input
  logic [63:0] in_tdata = '0;
  logic [7:0]  in_tkeep = '0;
  logic [4:0]  in_tid = '0;
  logic        in_tuser = 1'b0;
  logic        in_tlast = 1'b0;
  logic        in_tvalid = 1'b0;
  logic        in_tready;

  // Configuration
  logic [STREAMS-1:0] stream_enable = '0;
  logic [STREAMS-1:0] stream_standard = '0;
  logic [15:0]        timeout = '0;
  logic               bist_active = 1'b0;

  // Scanner to dispatcher
  logic               word_valid;
  logic               word_ready;
  logic [31:0]        word_data;
  logic               word_descriptor;
  logic               word_first;
  logic [4:0]         word_stream;
  logic [STREAMS-1:0] stream_busy;
  logic [STREAMS-1:0] enable_rise;
  logic               scanner_idle;
  logic               scanner_busy;
  logic               drop_bytes_valid;
  logic [3:0]         drop_bytes;

  // Dispatcher outputs
  logic [LANES-1:0]        fifo_wr_valid;
  logic [LANES-1:0]        fifo_wr_descriptor;
  logic [LANES-1:0][31:0]  fifo_wr_data;
  logic [LANES-1:0][9:0]   fifo_free;
  logic [LANES-1:0]        seg_done = '0;
  logic [LANES-1:0][4:0]   seg_done_stream = '0;
  logic                    close_valid;
  logic                    close_ready = 1'b1;
  map_request_t            close_req;
  logic                    seg_written;
  logic                    idle;
  logic                    busy;

  // Lane side
  logic [LANES-1:0]        rd_valid;
  logic [LANES-1:0][31:0]  rd_data;
  logic [LANES-1:0]        rd_ready = '0;
  logic [LANES-1:0]        rd_pending;
  logic [LANES-1:0]        bist_fail;
  bist_bus_t               bist = '0;

  scanner #(.LANES(LANES)) u_scanner (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_tdata         (in_tdata),
    .in_tkeep         (in_tkeep),
    .in_tid           (in_tid),
    .in_tuser         (in_tuser),
    .in_tlast         (in_tlast),
    .in_tvalid        (in_tvalid),
    .in_tready        (in_tready),
    .stream_enable    (stream_enable),
    .stream_standard  (stream_standard),
    .enable_rise      (enable_rise),
    .bist_active      (bist_active),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_descriptor  (word_descriptor),
    .word_first       (word_first),
    .word_stream      (word_stream),
    .stream_busy      (stream_busy),
    .drop_bytes_valid (drop_bytes_valid),
    .drop_bytes       (drop_bytes),
    .idle             (scanner_idle),
    .busy             (scanner_busy)
  );

  dispatcher #(.LANES(LANES)) u_dispatcher (
    .clk                (clk),
    .rst_n              (rst_n),
    .stream_enable      (stream_enable),
    .stream_standard    (stream_standard),
    .timeout            (timeout),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_descriptor    (word_descriptor),
    .word_first         (word_first),
    .word_stream        (word_stream),
    .stream_busy        (stream_busy),
    .scanner_idle       (scanner_idle),
    .scanner_busy       (scanner_busy),
    .enable_rise        (enable_rise),
    .fifo_wr_valid      (fifo_wr_valid),
    .fifo_wr_descriptor (fifo_wr_descriptor),
    .fifo_wr_data       (fifo_wr_data),
    .fifo_free          (fifo_free),
    .seg_done           (seg_done),
    .seg_done_stream    (seg_done_stream),
    .close_valid        (close_valid),
    .close_ready        (close_ready),
    .close_req          (close_req),
    .seg_written        (seg_written),
    .idle               (idle),
    .busy               (busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    slice_fifo u_slice_fifo (
      .wr_clk        (clk),
      .rd_clk        (clk),
      .rst_n         (rst_n),
      .wr_valid      (fifo_wr_valid[lane]),
      .wr_descriptor (fifo_wr_descriptor[lane]),
      .wr_data       (fifo_wr_data[lane]),
      .wr_free       (fifo_free[lane]),
      .rd_valid      (rd_valid[lane]),
      .rd_data       (rd_data[lane]),
      .rd_ready      (rd_ready[lane]),
      .rd_pending    (rd_pending[lane]),
      .bist          (bist),
      .scan_en       (1'b0),
      .bist_fail     (bist_fail[lane])
    );
  end

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Segments, expected and received
  class Segment;
    bit         unit_start;
    bit [7:0]   code;
    bit         unit_end;
    bit         discontinuity;
    bit         fault;
    bit [7:0]   bytes[$];
  endclass

  Segment expected[STREAMS][$];
  Segment received[STREAMS][$];

  // Reference scanner, one byte at a time
  int       model_held[STREAMS];
  bit       model_prefix[STREAMS];
  bit       model_emulation[STREAMS];
  bit       model_unit_open[STREAMS];
  Segment   model_segment[STREAMS];
  int       cover_position[8];
  int       cover_straddle = 0;
  int       cover_emulation = 0;
  int       cover_fault = 0;
  int       cover_cut = 0;
  int       cover_empty = 0;

  function automatic Segment new_segment(bit unit_start, bit [7:0] code, bit discontinuity);
    Segment segment = new();
    segment.unit_start = unit_start;
    segment.code = code;
    segment.discontinuity = discontinuity;
    segment.unit_end = 1'b0;
    segment.fault = 1'b0;
    return segment;
  endfunction

  function automatic void model_close(int stream, bit unit_end);
    Segment segment = model_segment[stream];
    if (segment.bytes.size() != 0 || segment.unit_start || segment.discontinuity ||
        (unit_end && model_unit_open[stream])) begin
      segment.unit_end = unit_end;
      expected[stream].push_back(segment);
      model_unit_open[stream] = !unit_end;
      if (segment.bytes.size() == 0) begin
        cover_empty++;
      end
    end
  endfunction

  function automatic void model_emit(int stream, bit [7:0] value, bit fault);
    if (model_segment[stream].bytes.size() == SEGMENT_BYTES) begin
      model_close(stream, 1'b0);
      model_segment[stream] = new_segment(1'b0, 8'h00, 1'b0);
      cover_cut++;
    end
    model_segment[stream].bytes.push_back(value);
    if (fault) begin
      model_segment[stream].fault = 1'b1;
    end
  endfunction

  function automatic void model_chunk(int stream, bit tuser, ref bit [7:0] data[$]);
    bit vc1 = stream_standard[stream];
    bit fault;
    if (tuser) begin
      model_held[stream] = 0;
      model_prefix[stream] = 1'b0;
      model_emulation[stream] = 1'b0;
    end
    model_segment[stream] = new_segment(1'b0, 8'h00, tuser);
    for (int index = 0; index < data.size(); index++) begin
      bit [7:0] value = data[index];
      if (model_prefix[stream]) begin
        model_close(stream, 1'b1);
        model_segment[stream] = new_segment(1'b1, value, 1'b0);
        model_prefix[stream] = 1'b0;
        if (index == 0) begin
          cover_straddle++;
        end
        continue;
      end
      fault = model_emulation[stream] && value > 8'h03;
      model_emulation[stream] = 1'b0;
      if (fault) begin
        cover_fault++;
      end
      if (value == 8'h00) begin
        if (model_held[stream] == 2) begin
          model_emit(stream, 8'h00, 1'b0);
        end else begin
          model_held[stream]++;
        end
      end else if (value == 8'h01 && model_held[stream] == 2) begin
        model_held[stream] = 0;
        model_prefix[stream] = 1'b1;
        cover_position[index % 8]++;
        if (index < 2) begin
          cover_straddle++;
        end
      end else if (value == 8'h03 && model_held[stream] == 2 && vc1) begin
        model_emit(stream, 8'h00, 1'b0);
        model_emit(stream, 8'h00, 1'b0);
        model_held[stream] = 0;
        model_emulation[stream] = 1'b1;
        cover_emulation++;
      end else begin
        repeat (model_held[stream]) begin
          model_emit(stream, 8'h00, 1'b0);
        end
        model_held[stream] = 0;
        model_emit(stream, value, fault);
      end
    end
    model_close(stream, model_prefix[stream]);
  endfunction

  function automatic void model_reset(int stream);
    model_held[stream] = 0;
    model_prefix[stream] = 1'b0;
    model_emulation[stream] = 1'b0;
    model_unit_open[stream] = 1'b0;
  endfunction

  // Chunk queue for the driver
  int       chunk_stream[$];
  bit       chunk_tuser[$];
  int       chunk_length[$];
  bit [7:0] chunk_bytes[$];
  int       valid_percent = 100;
  longint   bytes_accepted = 0;
  longint   beats_accepted = 0;

  task automatic send_chunk(int stream, bit tuser, bit [7:0] data[$]);
    if (stream_enable[stream]) begin
      model_chunk(stream, tuser, data);
    end
    chunk_stream.push_back(stream);
    chunk_tuser.push_back(tuser);
    chunk_length.push_back(data.size());
    foreach (data[index]) begin
      chunk_bytes.push_back(data[index]);
    end
  endtask

  // Driver
  logic accepted_now = 1'b0;

  initial begin
    int offset = 0;
    int length;
    int count;
    forever begin
      @(negedge clk);
      if (!in_tvalid && chunk_stream.size() != 0 && $urandom_range(99) < valid_percent) begin
        length = chunk_length[0];
        count = length - offset > 8 ? 8 : length - offset;
        in_tdata = '0;
        in_tkeep = '0;
        for (int j = 0; j < count; j++) begin
          in_tdata[8*j +: 8] = chunk_bytes[j];
          in_tkeep[j] = 1'b1;
        end
        in_tid = 5'(chunk_stream[0]);
        in_tuser = offset == 0 ? chunk_tuser[0] : $urandom_range(1);
        in_tlast = offset + count == length;
        in_tvalid = 1'b1;
      end
      @(posedge clk);
      #1;
      if (in_tvalid && accepted_now) begin
        count = 0;
        for (int j = 0; j < 8; j++) begin
          count += int'(in_tkeep[j]);
        end
        repeat (count) begin
          void'(chunk_bytes.pop_front());
        end
        offset += count;
        if (in_tlast) begin
          offset = 0;
          void'(chunk_stream.pop_front());
          void'(chunk_tuser.pop_front());
          void'(chunk_length.pop_front());
        end
        in_tvalid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    accepted_now <= in_tvalid && in_tready;
    if (in_tvalid && in_tready) begin
      beats_accepted <= beats_accepted + 1;
      bytes_accepted <= bytes_accepted + longint'($countones(in_tkeep));
    end
  end

  // Lane models
  int       ready_percent = 100;
  int       done_delay = 0;
  bit       reading[LANES];
  int       words_left[LANES];
  Segment   reading_segment[LANES];
  int       reading_stream[LANES];
  int       reading_count[LANES];
  longint   done_due[LANES][$];
  int       done_stream[LANES][$];
  int       lane_segments[LANES];

  logic [LANES-1:0] lane_hold = '0;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rd_ready[lane] = !lane_hold[lane] && $urandom_range(99) < ready_percent;
      seg_done[lane] = 1'b0;
      if (done_due[lane].size() != 0 && done_due[lane][0] <= cycle) begin
        seg_done[lane] = 1'b1;
        seg_done_stream[lane] = 5'(done_stream[lane][0]);
        void'(done_due[lane].pop_front());
        void'(done_stream[lane].pop_front());
      end
    end
  end

  task automatic finish_segment(int lane);
    received[reading_stream[lane]].push_back(reading_segment[lane]);
    done_due[lane].push_back(cycle + longint'($urandom_range(done_delay)));
    done_stream[lane].push_back(reading_stream[lane]);
    reading[lane] = 1'b0;
    lane_segments[lane]++;
  endtask

  always @(posedge clk) begin
    descriptor_t descriptor;
    bit [31:0]   word;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && rd_valid[lane] && rd_ready[lane]) begin
        word = rd_data[lane];
        if (!reading[lane]) begin
          descriptor = descriptor_t'(word[$bits(descriptor_t)-1:0]);
          if (word[31] !== 1'b0 || descriptor.reserved !== 3'd0) begin
            $error("lane %0d: descriptor %08h has reserved bits set", lane, word);
            errors++;
          end
          if (descriptor.standard !== stream_standard[descriptor.stream]) begin
            $error("lane %0d: stream %0d descriptor has the wrong standard", lane, descriptor.stream);
            errors++;
          end
          reading_segment[lane] = new_segment(descriptor.unit_start, descriptor.start_code,
                                              descriptor.discontinuity);
          reading_segment[lane].unit_end = descriptor.unit_end;
          reading_segment[lane].fault = descriptor.emulation_fault;
          reading_stream[lane] = int'(descriptor.stream);
          reading_count[lane] = int'(descriptor.byte_count);
          words_left[lane] = (int'(descriptor.byte_count) + 3) / 4;
          reading[lane] = 1'b1;
          if (words_left[lane] == 0) begin
            finish_segment(lane);
          end
        end else begin
          for (int j = 0; j < 4; j++) begin
            if (reading_segment[lane].bytes.size() < reading_count[lane]) begin
              reading_segment[lane].bytes.push_back(word[31 - 8*j -: 8]);
            end else if (word[31 - 8*j -: 8] !== 8'h00) begin
              $error("lane %0d: padding byte is not zero", lane);
              errors++;
            end
          end
          words_left[lane]--;
          if (words_left[lane] == 0) begin
            finish_segment(lane);
          end
        end
      end
    end
  end

  // Write monitor: bindings, outstanding bit, segment count
  int     bound_count[STREAMS];
  int     bound_lane[STREAMS];
  longint last_done[STREAMS];
  longint last_write[STREAMS];
  bit     picture_open[STREAMS];
  int     written_segments = 0;
  int     close_count[STREAMS];
  longint close_time[STREAMS];
  longint drop_total = 0;
  int     stream_writes[STREAMS];

  always @(posedge clk) begin
    descriptor_t descriptor;
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fifo_wr_valid[lane] && fifo_wr_descriptor[lane]) begin
          descriptor = descriptor_t'(fifo_wr_data[lane][$bits(descriptor_t)-1:0]);
          if (bound_count[descriptor.stream] != 0 && bound_lane[descriptor.stream] != lane) begin
            $error("stream %0d written to lane %0d while bound to lane %0d", descriptor.stream,
                   lane, bound_lane[descriptor.stream]);
            errors++;
          end
          if (bound_count[descriptor.stream] != 0 && !descriptor.outstanding) begin
            $error("stream %0d: outstanding bit clear with segments in lane %0d",
                   descriptor.stream, lane);
            errors++;
          end
          if (bound_count[descriptor.stream] == 0 && descriptor.outstanding &&
              last_done[descriptor.stream] != cycle - 1) begin
            $error("stream %0d: outstanding bit set for an idle stream", descriptor.stream);
            errors++;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (seg_done[lane]) begin
          bound_count[seg_done_stream[lane]]--;
          last_done[seg_done_stream[lane]] = cycle;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (fifo_wr_valid[lane] && fifo_wr_descriptor[lane]) begin
          descriptor = descriptor_t'(fifo_wr_data[lane][$bits(descriptor_t)-1:0]);
          bound_count[descriptor.stream]++;
          bound_lane[descriptor.stream] = lane;
          last_write[descriptor.stream] = cycle;
          picture_open[descriptor.stream] = 1'b1;
          stream_writes[descriptor.stream]++;
        end
      end
      if (seg_written) begin
        written_segments++;
      end
      if (drop_bytes_valid) begin
        drop_total += longint'(drop_bytes);
      end
      if (close_valid && close_ready) begin
        if (close_req.op !== MAP_CLOSE || close_req.flags !== 3'b001) begin
          $error("close request has op %0d flags %b", close_req.op, close_req.flags);
          errors++;
        end
        if (!picture_open[close_req.stream]) begin
          $error("close for stream %0d, which sent no segment since its last close",
                 close_req.stream);
          errors++;
        end
        if (bound_count[close_req.stream] != 0) begin
          $error("close for stream %0d with %0d segments outstanding", close_req.stream,
                 bound_count[close_req.stream]);
          errors++;
        end
        picture_open[close_req.stream] = 1'b0;
        close_count[close_req.stream]++;
        close_time[close_req.stream] = cycle;
      end
    end
  end

  // Stimulus generators
  function automatic bit [7:0] random_byte(int zero_percent);
    int pick = $urandom_range(99);
    if (pick < zero_percent) begin
      return 8'h00;
    end else if (pick < zero_percent + 8) begin
      return 8'h01;
    end else if (pick < zero_percent + 14) begin
      return 8'h03;
    end else if (pick < zero_percent + 18) begin
      return 8'($urandom_range(7));
    end
    return 8'($urandom_range(255));
  endfunction

  function automatic void filler(ref bit [7:0] data[$], input int count);
    repeat (count) begin
      data.push_back(8'($urandom_range(255, 16)));
    end
  endfunction

  task automatic wait_quiet();
    while (chunk_stream.size() != 0 || in_tvalid) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    while (!idle) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic check_streams(string phase);
    int mismatches = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (received[stream].size() != expected[stream].size()) begin
        $error("%s: stream %0d received %0d segments, expected %0d", phase, stream,
               received[stream].size(), expected[stream].size());
        mismatches++;
      end
      for (int index = 0; index < received[stream].size() && index < expected[stream].size();
           index++) begin
        Segment got = received[stream][index];
        Segment want = expected[stream][index];
        if (got.unit_start != want.unit_start || (want.unit_start && got.code != want.code) ||
            got.unit_end != want.unit_end || got.discontinuity != want.discontinuity ||
            got.fault != want.fault || got.bytes != want.bytes) begin
          if (mismatches < 10) begin
            $error("%s: stream %0d segment %0d differs: got start %0d code %02h end %0d disc %0d fault %0d bytes %0d, expected start %0d code %02h end %0d disc %0d fault %0d bytes %0d",
                   phase, stream, index, got.unit_start, got.code, got.unit_end,
                   got.discontinuity, got.fault, got.bytes.size(), want.unit_start, want.code,
                   want.unit_end, want.discontinuity, want.fault, want.bytes.size());
          end
          mismatches++;
          break;
        end
      end
      received[stream].delete();
      expected[stream].delete();
    end
    errors += mismatches;
    $display("input_path_tb: %s checked, %0d mismatching streams", phase, mismatches);
  endtask

  // Directed and random cases
  task automatic directed_start_codes();
    bit [7:0] data[$];
    bit [7:0] code_bytes[4];
    $display("input_path_tb: start codes at every offset, whole chunks");
    for (int stream = 0; stream < 2; stream++) begin
      for (int offset = 0; offset < 20; offset++) begin
        data.delete();
        filler(data, offset);
        data.push_back(8'h00);
        data.push_back(8'h00);
        data.push_back(8'h01);
        data.push_back(8'hB3);
        filler(data, 5);
        send_chunk(stream, 1'b0, data);
      end
    end
    $display("input_path_tb: start codes split across chunks at every byte");
    code_bytes = '{8'h00, 8'h00, 8'h01, 8'h0D};
    for (int stream = 2; stream < 4; stream++) begin
      for (int split = 0; split <= 4; split++) begin
        for (int offset = 0; offset < 9; offset++) begin
          data.delete();
          filler(data, offset);
          for (int j = 0; j < split; j++) begin
            data.push_back(code_bytes[j]);
          end
          send_chunk(stream, 1'b0, data);
          data.delete();
          for (int j = split; j < 4; j++) begin
            data.push_back(code_bytes[j]);
          end
          filler(data, 3);
          send_chunk(stream, 1'b0, data);
        end
      end
    end
    $display("input_path_tb: emulation bytes in VC-1 streams");
    for (int follow = 0; follow < 6; follow++) begin
      for (int offset = 0; offset < 9; offset++) begin
        for (int split = 0; split <= 4; split++) begin
          bit [7:0] pattern[4];
          pattern = '{8'h00, 8'h00, 8'h03, 8'(follow)};
          data.delete();
          filler(data, offset);
          for (int j = 0; j < split; j++) begin
            data.push_back(pattern[j]);
          end
          send_chunk(5, 1'b0, data);
          data.delete();
          for (int j = split; j < 4; j++) begin
            data.push_back(pattern[j]);
          end
          filler(data, 2);
          send_chunk(5, 1'b0, data);
        end
      end
    end
    $display("input_path_tb: discontinuity between 00 00 and 01 B3");
    for (int stream = 6; stream < 8; stream++) begin
      data = '{8'h47, 8'h00, 8'h00};
      send_chunk(stream, 1'b0, data);
      data = '{8'h01, 8'hB3, 8'h11, 8'h22};
      send_chunk(stream, 1'b1, data);
      data = '{8'h00, 8'h00, 8'h01};
      send_chunk(stream, 1'b0, data);
      data = '{8'hB5, 8'h33};
      send_chunk(stream, 1'b1, data);
      data = '{8'h00, 8'h00, 8'h01};
      send_chunk(stream, 1'b0, data);
      data = '{8'hB5, 8'h33};
      send_chunk(stream, 1'b0, data);
    end
    $display("input_path_tb: long segments cut at 256 bytes");
    for (int stream = 8; stream < 10; stream++) begin
      data.delete();
      filler(data, 600);
      send_chunk(stream, 1'b0, data);
      data.delete();
      filler(data, 256);
      data.push_back(8'h00);
      data.push_back(8'h00);
      data.push_back(8'h01);
      data.push_back(8'hB8);
      filler(data, 256);
      send_chunk(stream, 1'b0, data);
    end
  endtask

  task automatic random_chunks(int count, int max_length, int zero_percent);
    bit [7:0] data[$];
    for (int index = 0; index < count; index++) begin
      int stream = $urandom_range(STREAMS - 1);
      int length = $urandom_range(max_length, 1);
      data.delete();
      repeat (length) begin
        data.push_back(random_byte(zero_percent));
      end
      send_chunk(stream, $urandom_range(99) < 3, data);
      if (index % 500 == 0) begin
        $display("input_path_tb: queued %0d of %0d random chunks", index, count);
      end
      while (chunk_stream.size() > 64) begin
        @(posedge clk);
      end
    end
  endtask

  // Back-to-back 184-byte chunks with fast lanes
  task automatic throughput(string name, int code_offset, real floor);
    bit [7:0] data[$];
    longint   start_cycle;
    longint   start_bytes;
    longint   start_beats;
    longint   cycles;
    real      rate;
    real      duty;
    ready_percent = 100;
    done_delay = 2;
    valid_percent = 100;
    for (int round = 0; round < 4; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        data.delete();
        filler(data, code_offset);
        if (code_offset != 0) begin
          data.push_back(8'h00);
          data.push_back(8'h00);
          data.push_back(8'h01);
          data.push_back(8'h01);
        end
        filler(data, 184 - data.size());
        send_chunk(stream, 1'b0, data);
      end
    end
    while (!(in_tvalid && in_tready)) begin
      @(posedge clk);
    end
    start_cycle = cycle;
    start_bytes = bytes_accepted;
    start_beats = beats_accepted;
    while (chunk_stream.size() > 1) begin
      @(posedge clk);
    end
    cycles = cycle - start_cycle;
    rate = real'(bytes_accepted - start_bytes) / real'(cycles);
    duty = real'(beats_accepted - start_beats) / real'(cycles);
    $display("input_path_tb: %s: %0.3f bytes a cycle, in_tready duty %0.3f, %0.0f Mb/s at 127.5 MHz",
             name, rate, duty, rate * 8.0 * 127.5);
    if (rate < floor) begin
      $error("%s: %0.3f bytes a cycle is below %0.2f", name, rate, floor);
      errors++;
    end
    wait_quiet();
    check_streams(name);
  endtask

  // Fill one FIFO to one word less than a whole segment
  task automatic room_boundary();
    bit [7:0] data[$];
    int       stall_cycles = 0;
    ready_percent = 100;
    done_delay = 2;
    valid_percent = 100;
    wait_quiet();
    lane_hold[0] = 1'b1;
    for (int index = 0; index < 8; index++) begin
      data.delete();
      filler(data, index == 6 ? 240 : 256);
      send_chunk(0, 1'b0, data);
    end
    while (chunk_stream.size() != 0) begin
      @(posedge clk);
      stall_cycles = (in_tvalid && !in_tready) ? stall_cycles + 1 : 0;
      if (stall_cycles > 200) begin
        break;
      end
    end
    $display("input_path_tb: lane 0 held with %0d free words, input stalled %0d cycles",
             fifo_free[0], stall_cycles);
    if (fifo_free[0] < 10'd64) begin
      $error("lane 0 took a segment it had no room for");
      errors++;
    end
    lane_hold[0] = 1'b0;
    wait_quiet();
    check_streams("room boundary");
  endtask

  // Closes on disable and on timeout
  task automatic closes();
    bit [7:0] data[$];
    longint   disable_cycle;
    longint   drop_before;
    $display("input_path_tb: close after a disable waits for the stream's segments");
    ready_percent = 20;
    done_delay = 200;
    for (int round = 0; round < 6; round++) begin
      data.delete();
      filler(data, 100);
      send_chunk(12, 1'b0, data);
    end
    while (chunk_stream.size() != 0 || in_tvalid) begin
      @(posedge clk);
    end
    close_count[12] = 0;
    @(negedge clk);
    stream_enable[12] = 1'b0;
    disable_cycle = cycle;
    drop_before = drop_total;
    data.delete();
    filler(data, 77);
    send_chunk(12, 1'b0, data);
    wait_quiet();
    if (close_count[12] != 1) begin
      $error("stream 12: %0d closes after its disable, expected 1", close_count[12]);
      errors++;
    end
    if (drop_total - drop_before != 77) begin
      $error("dropped %0d bytes, expected 77", drop_total - drop_before);
      errors++;
    end
    $display("input_path_tb: disable close %0d cycles after the disable, %0d bytes dropped",
             close_time[12] - disable_cycle, drop_total - drop_before);
    check_streams("disable");

    $display("input_path_tb: re-enabled stream starts from an empty history");
    @(negedge clk);
    stream_enable[12] = 1'b1;
    model_reset(12);
    ready_percent = 100;
    done_delay = 4;
    data = '{8'h01, 8'hB3, 8'h44};
    send_chunk(12, 1'b0, data);
    wait_quiet();
    check_streams("re-enable");

    $display("input_path_tb: timeout closes with TIMEOUT = 3");
    for (int stream = 0; stream < STREAMS; stream++) begin
      close_count[stream] = 0;
    end
    timeout = 16'd3;
    repeat (4 * 1024) @(posedge clk);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (picture_open[stream]) begin
        $error("stream %0d still open after the timeout", stream);
        errors++;
      end
    end
    data.delete();
    filler(data, 40);
    close_count[20] = 0;
    send_chunk(20, 1'b0, data);
    close_ready = 1'b0;
    repeat (3 * 1024 + 200) @(posedge clk);
    if (close_count[20] != 0) begin
      $error("stream 20 closed while close_ready was low");
      errors++;
    end
    @(negedge clk);
    close_ready = 1'b1;
    repeat (10) @(posedge clk);
    if (close_count[20] != 1) begin
      $error("stream 20: %0d timeout closes, expected 1", close_count[20]);
      errors++;
    end else if (close_time[20] - last_write[20] < 2 * 1024) begin
      $error("stream 20 closed %0d cycles after its last segment", close_time[20] - last_write[20]);
      errors++;
    end
    data.delete();
    filler(data, 40);
    send_chunk(21, 1'b0, data);
    wait_quiet();
    while (picture_open[21]) begin
      @(posedge clk);
    end
    $display("input_path_tb: timeout close %0d cycles after the last segment (limits %0d to %0d)",
             close_time[21] - last_write[21], 2 * 1024, 3 * 1024);
    if (close_time[21] - last_write[21] < 2 * 1024 || close_time[21] - last_write[21] > 3 * 1024 + 16) begin
      $error("stream 21 timeout close outside its window");
      errors++;
    end
    timeout = 16'd0;
    check_streams("timeout");
  endtask

  // Sequence
  int startup_low;

  initial begin
    $display("input_path_tb: reset");
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    startup_low = 0;
    while (!in_tready) begin
      @(posedge clk);
      #1;
      startup_low++;
    end
    $display("input_path_tb: in_tready rose %0d cycles after the reset", startup_low);
    if (startup_low != 16) begin
      $error("in_tready rose %0d cycles after the reset, expected 16", startup_low);
      errors++;
    end
    if (!idle) begin
      $error("idle is low after the reset");
      errors++;
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      model_reset(stream);
      stream_standard[stream] = stream % 2 == 1 || stream == 2 || stream == 5;
    end
    stream_enable = '1;
    repeat (2) @(posedge clk);

    directed_start_codes();
    valid_percent = 70;
    ready_percent = 80;
    done_delay = 10;
    wait_quiet();
    check_streams("directed");

    $display("input_path_tb: random chunks, busy lanes");
    valid_percent = 60;
    ready_percent = 60;
    done_delay = 30;
    random_chunks(2000, 300, 30);
    wait_quiet();
    check_streams("random");

    $display("input_path_tb: random chunks, slow lanes fill the FIFOs");
    valid_percent = 100;
    ready_percent = 8;
    done_delay = 100;
    random_chunks(1500, 600, 10);
    wait_quiet();
    check_streams("slow lanes");

    $display("input_path_tb: back-to-back chunks");
    throughput("throughput, one segment a chunk", 0, 3.9);
    throughput("throughput, a slice start in every chunk", 3, 3.75);

    $display("input_path_tb: a segment offered to a FIFO one word short of room");
    room_boundary();

    closes();

    $display("input_path_tb: BIST holds in_tready low");
    @(negedge clk);
    bist_active = 1'b1;
    #1;
    if (in_tready) begin
      $error("in_tready is high during BIST");
      errors++;
    end
    @(negedge clk);
    bist_active = 1'b0;
    repeat (4) @(posedge clk);

    repeat (8) @(posedge clk);
    if (!idle || busy) begin
      $error("idle %0d busy %0d at the end", idle, busy);
      errors++;
    end
    $display("input_path_tb: start codes by beat position %p, straddling %0d", cover_position,
             cover_straddle);
    $display("input_path_tb: emulation bytes %0d, emulation faults %0d, 256-byte cuts %0d, empty segments %0d",
             cover_emulation, cover_fault, cover_cut, cover_empty);
    $display("input_path_tb: %0d segments written, lanes %p", written_segments, lane_segments);
    if (errors != 0) begin
      $fatal(1, "input_path_tb: FAIL, %0d errors", errors);
    end
    $display("input_path_tb: PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "input_path_tb: FAIL, time-out");
  end

endmodule
