// Damage map bank

module map_bank
  import sed_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  map_request_t req,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,
  output logic         rec_last,
  input  logic         bist_end,
  input  logic [STREAMS_PER_LANE-1:0] enable_rise,
  input  bist_bus_t    bist,
  input  logic         scan_en,
  output logic         bist_fail,
  output logic         busy
);

  localparam int REGION_WORDS = MB_LIMIT / 64;
  localparam int READ_LATENCY = 3;
  localparam int RECORD_DEPTH = 5;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_SIZE,
    S_CLEAR,
    S_HEADER,
    S_READ,
    S_RESTORE,
    S_OPEN,
    S_FILL
  } bank_state_t;

  bank_state_t state;

  // Stream registers
  logic [STREAMS_PER_LANE-1:0]       map_valid;
  logic [STREAMS_PER_LANE-1:0]       open;
  logic [STREAMS_PER_LANE-1:0][7:0]  width;
  logic [STREAMS_PER_LANE-1:0][7:0]  height;
  logic [STREAMS_PER_LANE-1:0][13:0] size;
  logic [STREAMS_PER_LANE-1:0][2:0]  flags;
  logic [STREAMS_PER_LANE-1:0][15:0] number;
  logic [STREAMS_PER_LANE-1:0]       numbered;

  // Current request
  logic [1:0]  op_kind;
  logic [4:0]  op_stream;
  logic [12:0] op_first;
  logic [12:0] op_last;
  logic [2:0]  op_flags;
  logic [15:0] op_size;
  logic        reopen;
  logic [7:0]  word;
  logic [7:0]  word_count;
  logic [1:0]  local_stream;

  assign local_stream = op_stream[1:0];
  assign req_ready = state == S_IDLE && !bist.active;

  // Decode helpers
  logic [15:0] open_size;
  logic        open_bad;
  logic [13:0] stream_size;
  logic [12:0] clear_last;
  logic        clear_ok;

  assign open_size = op_first[7:0] * op_last[7:0];
  assign open_bad = (|op_first[12:8]) || (|op_last[12:8]) || op_size > 16'(MB_LIMIT);
  assign stream_size = size[local_stream];
  assign clear_last = 14'(op_last) >= stream_size ? 13'(stream_size - 14'd1) : op_last;
  assign clear_ok = open[local_stream] && 14'(op_first) < stream_size && op_first <= op_last;

  // Record FIFO space and read credit
  logic [2:0]              record_count;
  logic [READ_LATENCY-1:0] track_valid;
  logic [2:0]              in_flight;
  logic                    read_credit;
  logic                    header_go;
  logic                    read_go;

  assign in_flight = 3'(track_valid[0]) + 3'(track_valid[1]) + 3'(track_valid[2]);
  assign read_credit = 4'(record_count) + 4'(in_flight) < 4'(RECORD_DEPTH);
  assign header_go = state == S_HEADER && track_valid == '0 && read_credit;
  assign read_go = state == S_READ && read_credit;

  // Header beat
  logic [63:0] header;
  logic [13:0] header_words;

  assign header = {RECORD_MAP,
                   op_stream,
                   flags[local_stream][FLAG_END_NOT_SEEN],
                   flags[local_stream][FLAG_PARTLY_PARSED],
                   flags[local_stream][FLAG_DISCONTINUITY],
                   width[local_stream],
                   height[local_stream],
                   16'd0,
                   number[local_stream]};
  assign header_words = (stream_size + 14'd63) >> 6;

  // Request sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      op_kind <= '0;
      op_stream <= '0;
      op_first <= '0;
      op_last <= '0;
      op_flags <= '0;
      op_size <= '0;
      reopen <= 1'b0;
      word <= '0;
      word_count <= '0;
      map_valid <= '0;
      open <= '0;
      width <= '0;
      height <= '0;
      size <= '0;
      flags <= '0;
      number <= '0;
      numbered <= '0;
    end else if (bist_end) begin
      map_valid <= '0;
      open <= '0;
      numbered <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (req_valid && req_ready) begin
            op_kind <= req.op;
            op_stream <= req.stream;
            op_first <= req.first;
            op_last <= req.last;
            op_flags <= req.flags;
            state <= S_DECODE;
          end
        end

        S_DECODE: begin
          state <= S_IDLE;
          case (op_kind)
            MAP_OPEN: begin
              op_size <= open_size;
              state <= S_SIZE;
            end
            MAP_CLEAR: begin
              op_last <= clear_last;
              word <= {1'b0, op_first[12:6]};
              if (clear_ok) begin
                state <= S_CLEAR;
              end
            end
            MAP_CLOSE: begin
              if (open[local_stream]) begin
                flags[local_stream] <= flags[local_stream] | op_flags;
                reopen <= 1'b0;
                state <= S_HEADER;
              end
            end
            default: begin
              if (open[local_stream]) begin
                flags[local_stream] <= flags[local_stream] | op_flags;
              end
              if (op_last != '0) begin
                op_size <= open_size;
                state <= S_SIZE;
              end
            end
          endcase
        end

        // Check the size a cycle after the multiply, to keep it off the
        // decision paths. A flag request with a height gives an open
        // picture its field height, which is never larger.
        S_SIZE: begin
          if (op_kind == MAP_FLAG) begin
            if (open[local_stream]) begin
              height[local_stream] <= op_last[7:0];
              size[local_stream] <= op_size[13:0];
            end
            state <= S_IDLE;
          end else if (open_bad) begin
            state <= S_IDLE;
          end else if (open[local_stream]) begin
            flags[local_stream][FLAG_END_NOT_SEEN] <= 1'b1;
            reopen <= 1'b1;
            state <= S_HEADER;
          end else begin
            state <= S_OPEN;
          end
        end

        S_CLEAR: begin
          word <= word + 8'd1;
          if (word[6:0] == op_last[12:6]) begin
            state <= S_IDLE;
          end
        end

        S_HEADER: begin
          if (header_go) begin
            word <= '0;
            word_count <= header_words[7:0];
            if (header_words == '0) begin
              open[local_stream] <= 1'b0;
              state <= reopen ? S_OPEN : S_IDLE;
            end else begin
              state <= S_READ;
            end
          end
        end

        S_READ: begin
          if (read_go) begin
            if (word == word_count - 8'd1) begin
              word <= '0;
              state <= S_RESTORE;
            end else begin
              word <= word + 8'd1;
            end
          end
        end

        S_RESTORE: begin
          word <= word + 8'd1;
          if (word == word_count - 8'd1) begin
            open[local_stream] <= 1'b0;
            state <= reopen ? S_OPEN : S_IDLE;
          end
        end

        S_OPEN: begin
          open[local_stream] <= 1'b1;
          width[local_stream] <= op_first[7:0];
          height[local_stream] <= op_last[7:0];
          size[local_stream] <= op_size[13:0];
          flags[local_stream] <= op_flags;
          number[local_stream] <= numbered[local_stream] ? number[local_stream] + 16'd1 : 16'd0;
          numbered[local_stream] <= 1'b1;
          word <= '0;
          if (map_valid[local_stream]) begin
            state <= S_IDLE;
          end else begin
            map_valid[local_stream] <= 1'b1;
            state <= S_FILL;
          end
        end

        S_FILL: begin
          word <= word + 8'd1;
          if (word[6:0] == 7'(REGION_WORDS - 1)) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // Restart picture numbers of re-enabled streams
      for (int index = 0; index < STREAMS_PER_LANE; index++) begin
        if (enable_rise[index]) begin
          numbered[index] <= 1'b0;
        end
      end
    end
  end

  // Build a mask of the bits at or above a position, one level of the
  // position at a time, which is far smaller than a shifter of all ones
  function automatic logic [63:0] bits_from(input logic [5:0] low);
    logic [63:0] mask;
    logic [63:0] grown;
    mask = 64'd1;
    for (int level = 0; level < 6; level++) begin
      grown = mask;
      for (int i = 0; i < (1 << level); i++) begin
        grown[i] = mask[i] & ~low[level];
        grown[i + (1 << level)] = mask[i] | ~low[level];
      end
      mask = grown;
    end
    return mask;
  endfunction

  function automatic logic [63:0] reversed(input logic [63:0] value);
    for (int i = 0; i < 64; i++) begin
      reversed[i] = value[63 - i];
    end
  endfunction

  // Clear mask for the current word
  logic [5:0]  clear_low;
  logic [5:0]  clear_high;
  logic [63:0] clear_mask;

  assign clear_low = word[6:0] == op_first[12:6] ? op_first[5:0] : 6'd0;
  assign clear_high = word[6:0] == op_last[12:6] ? op_last[5:0] : 6'd63;
  assign clear_mask = bits_from(clear_low) & reversed(bits_from(~clear_high));

  // Macro port
  logic        ram_en;
  logic        ram_we;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;

  // A region outside an open picture is always all ones, so an open needs
  // no write and only clears inside the picture size are applied.
  always_comb begin
    ram_en = 1'b0;
    ram_we = 1'b0;
    ram_wdata = '1;
    ram_wmask = '1;
    case (state)
      S_CLEAR: begin
        ram_en = 1'b1;
        ram_we = 1'b1;
        ram_wdata = '0;
        ram_wmask = clear_mask;
      end
      S_READ: begin
        ram_en = read_go;
      end
      S_RESTORE, S_FILL: begin
        ram_en = 1'b1;
        ram_we = 1'b1;
      end
      default: begin
        ram_en = 1'b0;
      end
    endcase
  end

  sram_1p_512x64 u_ram (
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a_clk     (clk),
    .a_en      (ram_en),
    .a_we      (ram_we),
    .a_addr    ({local_stream, word[6:0]}),
    .a_wdata   (ram_wdata),
    .a_wmask   (ram_wmask),
    .a_rdata   (ram_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Read tracking
  logic [READ_LATENCY-1:0]      track_last;
  logic [READ_LATENCY-1:0][5:0] track_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= '0;
      track_last <= '0;
      track_tail <= '0;
    end else begin
      track_valid <= {track_valid[READ_LATENCY-2:0], read_go};
      track_last <= {track_last[READ_LATENCY-2:0], word == word_count - 8'd1};
      track_tail <= {track_tail[READ_LATENCY-2:0], stream_size[5:0]};
    end
  end

  // Zero the bits past the picture in its last word
  logic        arrive_valid;
  logic        arrive_last;
  logic [5:0]  arrive_tail;
  logic [63:0] tail_mask;
  logic [63:0] arrive_data;

  assign arrive_valid = track_valid[READ_LATENCY-1];
  assign arrive_last = track_last[READ_LATENCY-1];
  assign arrive_tail = track_tail[READ_LATENCY-1];
  assign tail_mask = arrive_last && arrive_tail != '0 ? ~bits_from(arrive_tail) : '1;
  assign arrive_data = ram_rdata & tail_mask;

  // Record FIFO
  logic [RECORD_DEPTH-1:0][63:0] record_data;
  logic [RECORD_DEPTH-1:0]       record_first;
  logic [RECORD_DEPTH-1:0]       record_end;
  logic [2:0]                    record_head;
  logic [2:0]                    record_tail;
  logic [2:0]                    complete;
  logic                          push;
  logic                          push_first;
  logic                          push_end;
  logic [63:0]                   push_data;
  logic                          pop;

  assign push = header_go || arrive_valid;
  assign push_first = header_go;
  assign push_end = header_go ? header_words == '0 : arrive_last;
  assign push_data = header_go ? header : arrive_data;
  assign pop = rec_valid && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
      record_first <= '0;
      record_end <= '0;
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      complete <= '0;
    end else begin
      for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
        if (push && record_tail == 3'(entry)) begin
          record_data[entry] <= push_data;
          record_first[entry] <= push_first;
          record_end[entry] <= push_end;
        end
      end
      if (push) begin
        record_tail <= record_tail == 3'(RECORD_DEPTH - 1) ? 3'd0 : record_tail + 3'd1;
      end
      if (pop) begin
        record_head <= record_head == 3'(RECORD_DEPTH - 1) ? 3'd0 : record_head + 3'd1;
      end
      record_count <= record_count + 3'(push) - 3'(pop);
      complete <= complete + 3'(push && push_end) - 3'(pop && rec_last);
    end
  end

  // Hold a record back until it can leave without a gap: either it is
  // complete or the FIFO is full, which covers the macro read latency.
  logic head_first;

  always_comb begin
    rec_data = '0;
    rec_last = 1'b0;
    head_first = 1'b0;
    for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
      if (record_head == 3'(entry)) begin
        rec_data = record_data[entry];
        rec_last = record_end[entry];
        head_first = record_first[entry];
      end
    end
  end

  assign rec_valid = record_count != '0 &&
                     (!head_first || complete != '0 || record_count == 3'(RECORD_DEPTH));

  assign busy = state != S_IDLE || (|track_valid) || record_count != '0 || req_valid || bist_end || (|enable_rise);

endmodule
