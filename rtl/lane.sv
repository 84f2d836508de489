// Decode lane
module lane
  import sed_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rd_valid,
  input  logic [31:0]           rd_data,
  output logic                  rd_ready,
  output logic                  st_req_valid,
  input  logic                  st_req_ready,
  output logic                  st_req_write,
  output logic [4:0]            st_req_stream,
  output logic [STATE_WORD_BITS-1:0] st_req_wdata,
  input  logic                  st_rsp_valid,
  input  logic [STATE_BITS-1:0] st_rsp_data,
  output logic                  map_valid,
  input  logic                  map_ready,
  output map_request_t          map_req,
  output logic                  err_valid,
  input  logic                  err_ready,
  output error_record_t         err_rec,
  output logic                  seg_done,
  output logic [4:0]            seg_done_stream,
  output logic                  busy
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD_REQUEST,
    LOAD_WAIT,
    PULSE,
    FINISH,
    START,
    RUN,
    STORE,
    STORE_WORDS,
    RELEASE
  } lane_state_t;

  lane_state_t state;
  descriptor_t descriptor;
  descriptor_t next_descriptor;
  logic [8:0]  bytes_left;
  logic        within_unit;
  logic [4:0]  last_stream;
  logic        last_valid;
  logic [1:0]  quiet_cycles;
  logic [1:0]  store_word;
  logic [STATE_BITS-1:0] store_state;

  // Window
  logic        window_restore;
  logic        window_clear;
  logic        append_valid;
  logic        append_ready;
  logic [5:0]  append_bits;
  logic [31:0] window;
  logic [5:0]  window_bits;
  logic [6:0]  window_count;
  logic        window_final;

  // Engines
  logic                       engine_mpeg2;
  logic                       ctx_load;
  logic                       pulse_discontinuity;
  logic                       pulse_emulation;
  logic                       pulse_start;
  logic                       engine_active;
  logic [5:0]                 need_bits;
  logic                       step;
  logic [5:0]                 consume;
  logic                       unit_done;
  logic [ENGINE_CTX_BITS-1:0] ctx_out;
  logic                       engine_err_valid;
  engine_error_t              engine_err;
  logic                       engine_map_valid;
  engine_map_t                engine_map;

  logic [ENGINE_CTX_BITS-1:0] mpeg2_ctx_out;
  logic [5:0]                 mpeg2_need_bits;
  logic                       mpeg2_step;
  logic [5:0]                 mpeg2_consume;
  logic                       mpeg2_unit_done;
  logic                       mpeg2_err_valid;
  engine_error_t              mpeg2_err;
  logic                       mpeg2_map_valid;
  engine_map_t                mpeg2_map;

  logic [ENGINE_CTX_BITS-1:0] vc1_ctx_out;
  logic [5:0]                 vc1_need_bits;
  logic                       vc1_step;
  logic [5:0]                 vc1_consume;
  logic                       vc1_unit_done;
  logic                       vc1_err_valid;
  engine_error_t              vc1_err;
  logic                       vc1_map_valid;
  engine_map_t                vc1_map;

  assign next_descriptor = descriptor_t'(rd_data);
  assign engine_mpeg2 = descriptor.standard == STD_MPEG2;

  // Feed the window with the payload words of the segment
  assign append_valid = (state == RUN) && (bytes_left != 9'd0) && rd_valid;
  assign append_bits = (bytes_left >= 9'd4) ? 6'd32 : {bytes_left[2:0], 3'd0};
  assign rd_ready = ((state == IDLE) && rd_valid) || (append_valid && append_ready);
  assign window_final = (state == FINISH) ||
                        ((state == RUN) && descriptor.unit_end && (bytes_left == 9'd0) &&
                         (window_count <= 7'd32));
  assign window_restore = (state == LOAD_WAIT) && st_rsp_valid;
  assign window_clear = (state == PULSE) && descriptor.discontinuity;

  lane_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .restore       (window_restore),
    .restore_bits  (st_rsp_data[255:224]),
    .restore_count (st_rsp_data[223:218]),
    .clear         (window_clear),
    .append_valid  (append_valid),
    .append_data   (rd_data),
    .append_bits   (append_bits),
    .append_ready  (append_ready),
    .consume       (consume),
    .window        (window),
    .window_bits   (window_bits),
    .count         (window_count)
  );

  // Drive the engine of the segment's standard
  assign ctx_load = window_restore;
  assign pulse_discontinuity = (state == PULSE) && descriptor.discontinuity;
  assign pulse_emulation = (state == PULSE) && descriptor.emulation_fault;
  assign pulse_start = (state == START) ||
                       ((state == PULSE) && descriptor.unit_start && (descriptor.discontinuity || !within_unit));
  assign engine_active = (state == RUN) || (state == FINISH);

  lane_mpeg2 u_mpeg2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (engine_active && engine_mpeg2),
    .ctx_load        (ctx_load && engine_mpeg2),
    .ctx_in          (st_rsp_data[ENGINE_CTX_BITS-1:0]),
    .ctx_out         (mpeg2_ctx_out),
    .unit_start      (pulse_start && engine_mpeg2),
    .start_code      (descriptor.start_code),
    .discontinuity   (pulse_discontinuity && engine_mpeg2),
    .emulation_fault (pulse_emulation && engine_mpeg2),
    .window          (window),
    .window_bits     (window_bits),
    .window_final    (window_final),
    .need_bits       (mpeg2_need_bits),
    .step            (mpeg2_step),
    .consume         (mpeg2_consume),
    .unit_done       (mpeg2_unit_done),
    .err_valid       (mpeg2_err_valid),
    .err_ready       (err_ready && engine_mpeg2),
    .err             (mpeg2_err),
    .map_valid       (mpeg2_map_valid),
    .map_ready       (map_ready && engine_mpeg2),
    .map             (mpeg2_map)
  );

  lane_vc1 u_vc1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .active          (engine_active && !engine_mpeg2),
    .ctx_load        (ctx_load && !engine_mpeg2),
    .ctx_in          (st_rsp_data[ENGINE_CTX_BITS-1:0]),
    .ctx_out         (vc1_ctx_out),
    .unit_start      (pulse_start && !engine_mpeg2),
    .start_code      (descriptor.start_code),
    .discontinuity   (pulse_discontinuity && !engine_mpeg2),
    .emulation_fault (pulse_emulation && !engine_mpeg2),
    .window          (window),
    .window_bits     (window_bits),
    .window_final    (window_final),
    .need_bits       (vc1_need_bits),
    .step            (vc1_step),
    .consume         (vc1_consume),
    .unit_done       (vc1_unit_done),
    .err_valid       (vc1_err_valid),
    .err_ready       (err_ready && !engine_mpeg2),
    .err             (vc1_err),
    .map_valid       (vc1_map_valid),
    .map_ready       (map_ready && !engine_mpeg2),
    .map             (vc1_map)
  );

  assign ctx_out = engine_mpeg2 ? mpeg2_ctx_out : vc1_ctx_out;
  assign need_bits = engine_mpeg2 ? mpeg2_need_bits : vc1_need_bits;
  assign step = engine_mpeg2 ? mpeg2_step : vc1_step;
  assign consume = step ? (engine_mpeg2 ? mpeg2_consume : vc1_consume) : 6'd0;
  assign unit_done = engine_mpeg2 ? mpeg2_unit_done : vc1_unit_done;
  assign engine_err_valid = engine_mpeg2 ? mpeg2_err_valid : vc1_err_valid;
  assign engine_err = engine_mpeg2 ? mpeg2_err : vc1_err;
  assign engine_map_valid = engine_mpeg2 ? mpeg2_map_valid : vc1_map_valid;
  assign engine_map = engine_mpeg2 ? mpeg2_map : vc1_map;

  // Tag the engine outputs with the stream
  assign err_valid = engine_err_valid;
  assign err_rec = '{stream: descriptor.stream, code: engine_err.code,
                     mb_address: engine_err.mb_address, picture: engine_err.picture};
  assign map_valid = engine_map_valid;
  assign map_req = '{stream: descriptor.stream, op: engine_map.op, first: engine_map.first,
                     last: engine_map.last, flags: engine_map.flags};

  // End the segment once the engine waits for bits that are not in it
  logic segment_quiet;
  assign segment_quiet = (bytes_left == 9'd0) && !step && !engine_err_valid && !engine_map_valid &&
                         (unit_done ? (window_count == 7'd0) : ((window_bits < need_bits) && !window_final));

  // State store requests
  assign st_req_valid = (state == LOAD_REQUEST) || (state == STORE);
  assign st_req_write = state == STORE;
  assign st_req_stream = descriptor.stream;
  assign store_state = {window, window_count[5:0], 1'b0, within_unit, ctx_out};

  // Hand the state over one word a cycle, word 0 with the request
  always_comb begin
    case (store_word)
      2'd0: st_req_wdata = store_state[63:0];
      2'd1: st_req_wdata = store_state[127:64];
      2'd2: st_req_wdata = store_state[191:128];
      default: st_req_wdata = store_state[255:192];
    endcase
  end

  assign seg_done = state == RELEASE;
  assign seg_done_stream = descriptor.stream;
  assign busy = (state != IDLE) || rd_valid;

  // Sequence the segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      descriptor <= '0;
      bytes_left <= 9'd0;
      within_unit <= 1'b0;
      last_stream <= 5'd0;
      last_valid <= 1'b0;
      quiet_cycles <= 2'd0;
      store_word <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (rd_valid) begin
            descriptor <= next_descriptor;
            bytes_left <= next_descriptor.byte_count;
            if (next_descriptor.outstanding && last_valid && (last_stream == next_descriptor.stream)) begin
              state <= PULSE;
            end else begin
              state <= LOAD_REQUEST;
            end
          end
        end

        LOAD_REQUEST: begin
          if (st_req_ready) begin
            state <= LOAD_WAIT;
          end
        end

        LOAD_WAIT: begin
          if (st_rsp_valid) begin
            within_unit <= st_rsp_data[216];
            state <= PULSE;
          end
        end

        PULSE: begin
          quiet_cycles <= 2'd0;
          if (descriptor.discontinuity) begin
            within_unit <= 1'b1;
          end
          if (descriptor.unit_start && within_unit && !descriptor.discontinuity) begin
            state <= FINISH;
          end else begin
            state <= RUN;
          end
        end

        FINISH: begin
          // Run the unit left open to its end before the new one starts
          if (unit_done && window_count == 7'd0) begin
            state <= START;
          end
        end

        START: begin
          state <= RUN;
        end

        RUN: begin
          if (append_valid && append_ready) begin
            bytes_left <= (bytes_left >= 9'd4) ? bytes_left - 9'd4 : 9'd0;
          end
          if (segment_quiet) begin
            quiet_cycles <= quiet_cycles + 2'd1;
          end else begin
            quiet_cycles <= 2'd0;
          end
          if (segment_quiet && quiet_cycles == 2'd1) begin
            within_unit <= !unit_done;
            state <= STORE;
          end
        end

        STORE: begin
          if (st_req_ready) begin
            last_stream <= descriptor.stream;
            last_valid <= 1'b1;
            store_word <= 2'd1;
            state <= STORE_WORDS;
          end
        end

        // The store takes words 1 to 3 in the three cycles after the grant
        STORE_WORDS: begin
          store_word <= store_word + 2'd1;
          if (store_word == 2'd3) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
