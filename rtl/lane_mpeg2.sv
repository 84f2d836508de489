// MPEG-2 syntax engine
module lane_mpeg2
  import sed_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       active,
  input  logic                       ctx_load,
  input  logic [ENGINE_CTX_BITS-1:0] ctx_in,
  output logic [ENGINE_CTX_BITS-1:0] ctx_out,
  input  logic                       unit_start,
  input  logic [7:0]                 start_code,
  input  logic                       discontinuity,
  input  logic                       emulation_fault,
  input  logic [31:0]                window,
  input  logic [5:0]                 window_bits,
  input  logic                       window_final,
  output logic [5:0]                 need_bits,
  output logic                       step,
  output logic [5:0]                 consume,
  output logic                       unit_done,
  output logic                       err_valid,
  input  logic                       err_ready,
  output engine_error_t              err,
  output logic                       map_valid,
  input  logic                       map_ready,
  output engine_map_t                map
);

  // Parse states
  typedef enum logic [5:0] {
    SKIP              = 6'd0,
    DONE              = 6'd1,
    TAIL              = 6'd2,
    UNIT_BEGIN        = 6'd3,
    SEQUENCE_A        = 6'd4,
    SEQUENCE_B        = 6'd5,
    MATRIX_FLAG       = 6'd6,
    MATRIX_DATA       = 6'd7,
    EXTENSION_ID      = 6'd8,
    SEQUENCE_EXT_A    = 6'd9,
    SEQUENCE_EXT_B    = 6'd10,
    SEQUENCE_EXT_SIZE = 6'd11,
    DISPLAY_A         = 6'd12,
    DISPLAY_COLOUR    = 6'd13,
    DISPLAY_B         = 6'd14,
    CODING_EXT_A      = 6'd15,
    CODING_EXT_B      = 6'd16,
    GOP_HEADER        = 6'd17,
    PICTURE_A         = 6'd18,
    PICTURE_B         = 6'd19,
    PICTURE_EXTRA     = 6'd20,
    SLICE_A           = 6'd21,
    SLICE_SETUP       = 6'd22,
    SLICE_EXTRA       = 6'd23,
    MB_ADDRESS        = 6'd24,
    MB_TYPE           = 6'd25,
    MB_MODES          = 6'd26,
    FIELD_SELECT      = 6'd27,
    MOTION_CODE       = 6'd28,
    MOTION_RESIDUAL   = 6'd29,
    DUAL_PRIME        = 6'd30,
    CONCEAL_MARKER    = 6'd31,
    CBP               = 6'd32,
    CBP_EXT           = 6'd33,
    DC_SIZE           = 6'd34,
    DC_DIFF           = 6'd35,
    COEFFICIENT       = 6'd36
  } parse_state_t;

  // Unit kinds
  localparam logic [2:0] UNIT_OTHER = 3'd0;
  localparam logic [2:0] UNIT_SEQUENCE = 3'd1;
  localparam logic [2:0] UNIT_SEQUENCE_EXT = 3'd2;
  localparam logic [2:0] UNIT_PICTURE = 3'd3;
  localparam logic [2:0] UNIT_CODING_EXT = 3'd4;
  localparam logic [2:0] UNIT_SLICE = 3'd5;

  // Picture states
  localparam logic [1:0] PICTURE_NONE = 2'd0;
  localparam logic [1:0] PICTURE_WAIT_EXT = 2'd1;
  localparam logic [1:0] PICTURE_READY = 2'd2;
  localparam logic [1:0] PICTURE_REJECTED = 2'd3;

  localparam logic [1:0] TYPE_I = 2'd1;
  localparam logic [1:0] TYPE_B = 2'd3;
  localparam logic [1:0] FRAME_PICTURE = 2'd3;
  localparam logic [1:0] CHROMA_420 = 2'd1;
  localparam logic [1:0] CHROMA_422 = 2'd2;
  localparam logic [12:0] NO_ADDRESS = 13'h1FFF;
  localparam logic [13:0] PAST_LAST = 14'(MB_LIMIT);

  // Parse context, bits 112:0 of the engine context
  typedef struct packed {
    logic [7:0]  start_value;
    logic        has_quant;
    logic        has_dct_type;
    logic        has_motion_type;
    logic        first_mb;
    logic        coef_first;
    logic [11:0] block_mask;
    logic        plus_sixteen;
    logic        mv_component;
    logic        mv_vector;
    logic        mv_direction;
    logic        mv_dual;
    logic        mv_field;
    logic        mv_two;
    logic        mb_backward;
    logic        mb_forward;
    logic        mb_pattern;
    logic        mb_intra;
    logic [7:0]  slice_row;
    logic        intra_vlc;
    logic        concealment;
    logic        frame_pred;
    logic [1:0]  structure;
    logic [1:0]  dc_precision;
    logic [15:0] f_code;
    logic [1:0]  picture_type;
    logic        slice_seen;
    logic        map_open;
    logic        height_pending;
    logic [1:0]  picture_state;
    logic        tall;
    logic [1:0]  chroma_format;
    logic [8:0]  mb_height;
    logic [8:0]  mb_width;
    logic        ext_expected;
    logic        seq_valid;
    logic [2:0]  unit_kind;
    logic [1:0]  matrix_index;
    logic [4:0]  count;
    logic [5:0]  state;
  } parse_context_t;

  // Tracking context, bits 201:113 of the engine context
  typedef struct packed {
    logic        any_picture;
    logic [7:0]  picture;
    logic        slice_map;
    logic        in_slice;
    logic        faulted;
    logic [6:0]  coef_index;
    logic [13:0] earlier_end;
    logic [13:0] row_end;
    logic        has_first;
    logic [13:0] finished_end;
    logic [12:0] slice_first;
    logic [13:0] mb_address;
  } track_context_t;

  localparam int PARSE_BITS = $bits(parse_context_t);
  localparam int TRACK_BITS = $bits(track_context_t);
  localparam int SPARE_BITS = ENGINE_CTX_BITS - PARSE_BITS - TRACK_BITS;

  // Events from the parse stage to the tracking stage
  typedef struct packed {
    logic        valid;
    logic        prologue;
    logic        unit_begin;
    logic        fault;
    logic [5:0]  fault_code;
    logic        fault_in_slice;
    logic        open;
    logic        field_height;
    logic [7:0]  open_width;
    logic [7:0]  open_height;
    logic        close;
    logic        close_end_not_seen;
    logic        flag_discontinuity;
    logic        count_picture;
    logic        picture_reset;
    logic        slice_begin;
    logic        slice_map;
    logic [15:0] row_start;
    logic        escape;
    logic        increment_valid;
    logic [5:0]  increment;
    logic        skip_forbidden;
    logic        mb_done;
    logic        dc;
    logic        coef;
    logic        coef_first;
    logic [5:0]  run;
    logic        level_bad;
    logic        slice_end;
    logic        discontinuity;
  } event_t;

  parse_context_t parse;
  parse_context_t parse_next;
  track_context_t track;
  track_context_t track_next;
  event_t         event_reg;
  event_t         event_next;

  logic        start_pending;
  logic        disc_pending;
  logic        header_good;
  logic        header_good_next;
  logic [7:0]  new_row;
  logic [7:0]  new_row_next;
  logic        quant_zero;
  logic        quant_zero_next;
  logic [15:0] product;
  logic [15:0] size_product;
  logic [15:0] size_product_next;

  logic        hold;
  logic        is_slice;
  logic        is_user;
  logic        is_extension;
  logic        closing;
  logic        f_code_bad;
  logic        extra;
  logic [10:0] row;
  logic [4:0]  quantiser;
  logic        backward;
  logic [1:0]  motion_type;
  logic        can_step;
  logic [5:0]  need;
  logic [5:0]  length;
  logic        fault;
  logic [5:0]  fault_code;
  logic        fault_in_slice;
  logic        fault_resume;

  // Queues
  engine_map_t map_queue [4];
  logic [1:0]  map_read;
  logic [1:0]  map_write;
  logic [2:0]  map_count;
  engine_error_t error_queue [2];
  logic        error_read;
  logic        error_write;
  logic [1:0]  error_count;

  // Decode every table from the window
  logic       mbai_valid;
  logic       mbai_escape;
  logic [5:0] mbai_increment;
  logic [3:0] mbai_length;
  logic       type_valid;
  logic       type_quant;
  logic       type_forward;
  logic       type_backward;
  logic       type_pattern;
  logic       type_intra;
  logic [2:0] type_length;
  logic       cbp_valid;
  logic [5:0] cbp_pattern;
  logic [3:0] cbp_length;
  logic       motion_valid;
  logic       motion_zero;
  logic       motion_plus_sixteen;
  logic [3:0] motion_length;
  logic       dc_valid;
  logic [3:0] dc_size;
  logic [3:0] dc_length;
  logic       dct_valid;
  logic       dct_end_of_block;
  logic       dct_escape;
  logic [5:0] dct_run;
  logic [4:0] dct_length;

  mpeg2_mbai_table u_mbai_table (
    .code_bits (window[31:21]),
    .valid     (mbai_valid),
    .escape    (mbai_escape),
    .increment (mbai_increment),
    .length    (mbai_length)
  );

  mpeg2_mb_type_table u_mb_type_table (
    .code_bits    (window[31:26]),
    .picture_type (parse.picture_type),
    .valid        (type_valid),
    .quant        (type_quant),
    .forward      (type_forward),
    .backward     (type_backward),
    .pattern      (type_pattern),
    .intra        (type_intra),
    .length       (type_length)
  );

  mpeg2_cbp_table u_cbp_table (
    .code_bits (window[31:23]),
    .valid     (cbp_valid),
    .pattern   (cbp_pattern),
    .length    (cbp_length)
  );

  mpeg2_motion_table u_motion_table (
    .code_bits    (window[31:21]),
    .valid        (motion_valid),
    .zero         (motion_zero),
    .plus_sixteen (motion_plus_sixteen),
    .length       (motion_length)
  );

  mpeg2_dc_size_table u_dc_size_table (
    .code_bits (window[31:22]),
    .chroma    (parse.block_mask[3:0] == 4'd0),
    .valid     (dc_valid),
    .size      (dc_size),
    .length    (dc_length)
  );

  mpeg2_dct_table u_dct_table (
    .code_bits    (window[31:15]),
    .table_one    (parse.mb_intra & parse.intra_vlc),
    .first        (parse.coef_first),
    .valid        (dct_valid),
    .end_of_block (dct_end_of_block),
    .escape       (dct_escape),
    .run          (dct_run),
    .length       (dct_length)
  );

  // Derive picture values
  logic       frame_picture;
  logic [7:0] picture_height;
  logic [3:0] f_code_now;
  logic [7:0] residual_mask;
  logic [11:0] intra_mask;
  logic [11:0] lowest_block;
  logic [11:0] mask_after_block;

  assign frame_picture = parse.structure == FRAME_PICTURE;
  assign picture_height = frame_picture ? parse.mb_height[7:0] : {1'b0, parse.mb_height[7:1]};
  assign f_code_now = parse.f_code[{parse.mv_direction, parse.mv_component, 2'b00} +: 4];
  assign residual_mask = 8'hFF << (4'd8 - parse.count[3:0]);
  assign intra_mask = (parse.chroma_format == CHROMA_420) ? 12'h03F :
                      (parse.chroma_format == CHROMA_422) ? 12'h0FF : 12'hFFF;
  assign lowest_block = parse.block_mask & (~parse.block_mask + 12'd1);
  assign mask_after_block = parse.block_mask & ~lowest_block;

  // Share one multiplier between the size check and the slice row start
  assign product = (parse.state == SLICE_SETUP) ? new_row * parse.mb_width[7:0] :
                                                  parse.mb_height[7:0] * parse.mb_width[7:0];

  // Hold the parse while the queues could overflow
  always_comb begin
    if (event_reg.valid) begin
      hold = (map_count != 3'd0) || (error_count != 2'd0);
    end else begin
      hold = (map_count > 3'd2) || (error_count > 2'd1);
    end
  end

  // Choose the next step of the parse
  always_comb begin
    parse_next = parse;
    header_good_next = header_good;
    event_next = '0;
    new_row_next = new_row;
    quant_zero_next = quant_zero;
    size_product_next = size_product;
    need = 6'd0;
    length = 6'd0;
    fault = 1'b0;
    fault_code = ERR_NONE;
    fault_in_slice = 1'b0;
    fault_resume = 1'b0;
    event_next.valid = 1'b1;

    if (disc_pending) begin
      // End the unit at a discontinuity, without a record
      event_next.discontinuity = 1'b1;
      event_next.flag_discontinuity = parse.map_open;
      parse_next.height_pending = 1'b0;
      if (parse.picture_state == PICTURE_WAIT_EXT) begin
        parse_next.picture_state = PICTURE_REJECTED;
      end
      parse_next.ext_expected = 1'b0;
      parse_next.unit_kind = UNIT_OTHER;
      parse_next.state = SKIP;
    end else if (start_pending) begin
      // Finish what the last unit left open
      is_slice = (parse.start_value >= 8'h01) && (parse.start_value <= 8'hAF);
      is_user = parse.start_value == 8'hB2;
      is_extension = parse.start_value == 8'hB5;
      event_next.prologue = 1'b1;
      // Give no NO_EXTENSION for a header that already gave its own record
      if (parse.ext_expected && !is_extension) begin
        fault = header_good;
        fault_code = ERR_NO_EXTENSION;
        parse_next.ext_expected = 1'b0;
        header_good_next = 1'b0;
      end
      if ((parse.picture_state == PICTURE_WAIT_EXT) && !is_extension) begin
        fault = 1'b1;
        fault_code = ERR_NO_EXTENSION;
        parse_next.picture_state = PICTURE_REJECTED;
      end
      if (!(is_extension && parse.picture_state == PICTURE_WAIT_EXT)) begin
        parse_next.height_pending = 1'b0;
      end
      closing = !is_slice && !is_user && !is_extension;
      if (parse.slice_seen && !is_slice) begin
        closing = 1'b1;
      end
      if (closing) begin
        event_next.close = parse_next.map_open;
        parse_next.map_open = 1'b0;
        parse_next.picture_state = PICTURE_NONE;
        parse_next.slice_seen = 1'b0;
      end
      parse_next.state = UNIT_BEGIN;
    end else begin
      case (parse.state)
        SKIP: begin
          need = 6'd1;
          length = window_bits;
          if (window_final) begin
            parse_next.state = DONE;
          end
        end

        DONE: begin
          need = 6'd1;
          length = window_bits;
        end

        TAIL: begin
          // Check zero stuffing, then apply a header that had no fault
          need = 6'd1;
          length = window_bits;
          fault_in_slice = parse.unit_kind == UNIT_SLICE;
          if (window != 32'd0) begin
            fault = 1'b1;
            fault_code = ERR_TRAILING;
          end else if (window_final) begin
            parse_next.state = DONE;
            case (parse.unit_kind)
              UNIT_SEQUENCE: header_good_next = 1'b1;
              UNIT_SEQUENCE_EXT: begin
                parse_next.seq_valid = header_good;
                header_good_next = 1'b0;
              end
              UNIT_PICTURE: parse_next.picture_state = PICTURE_WAIT_EXT;
              UNIT_CODING_EXT: begin
                parse_next.picture_state = PICTURE_READY;
                parse_next.height_pending = 1'b0;
                event_next.field_height = parse.height_pending && !frame_picture;
                event_next.open_width = parse.mb_width[7:0];
                event_next.open_height = picture_height;
              end
              default: ;
            endcase
          end
        end

        UNIT_BEGIN: begin
          // Look at the new unit
          event_next.unit_begin = 1'b1;
          parse_next.unit_kind = UNIT_OTHER;
          parse_next.state = SKIP;
          if (parse.start_value == 8'h00) begin
            parse_next.unit_kind = UNIT_PICTURE;
            if (!parse.seq_valid) begin
              fault = 1'b1;
              fault_code = ERR_NO_SEQUENCE;
              parse_next.picture_state = PICTURE_REJECTED;
            end else begin
              // Open the region with the frame height, because the picture
              // structure comes only with the coding extension
              event_next.count_picture = 1'b1;
              event_next.picture_reset = 1'b1;
              event_next.open = 1'b1;
              event_next.open_width = parse.mb_width[7:0];
              event_next.open_height = parse.mb_height[7:0];
              parse_next.map_open = 1'b1;
              parse_next.height_pending = 1'b1;
              parse_next.picture_state = PICTURE_REJECTED;
              parse_next.state = PICTURE_A;
            end
          end else if (parse.start_value <= 8'hAF) begin
            parse_next.unit_kind = UNIT_SLICE;
            if (parse.picture_state == PICTURE_NONE) begin
              fault = 1'b1;
              fault_code = ERR_UNEXPECTED;
            end else if (parse.picture_state == PICTURE_READY) begin
              parse_next.state = SLICE_A;
            end
          end else begin
            case (parse.start_value)
              8'hB2: ;
              8'hB3: begin
                // Expect the extension even when this header faults, so that the
                // extension is parsed without taking effect and is not unexpected
                parse_next.unit_kind = UNIT_SEQUENCE;
                parse_next.seq_valid = 1'b0;
                parse_next.ext_expected = 1'b1;
                header_good_next = 1'b0;
                parse_next.state = SEQUENCE_A;
              end
              8'hB5: parse_next.state = EXTENSION_ID;
              8'hB7: begin
                parse_next.seq_valid = 1'b0;
                parse_next.state = TAIL;
              end
              8'hB8: parse_next.state = GOP_HEADER;
              default: begin
                fault = 1'b1;
                fault_code = ERR_UNEXPECTED;
              end
            endcase
          end
        end

        SEQUENCE_A: begin
          need = 6'd32;
          length = 6'd32;
          parse_next.mb_width = 9'((13'(window[31:20]) + 13'd15) >> 4);
          parse_next.mb_height = 9'((13'(window[19:8]) + 13'd15) >> 4);
          parse_next.tall = window[19:8] > 12'd2800;
          if (window[31:20] == 12'd0 || window[19:8] == 12'd0) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end else if (window[7:4] == 4'd0 || window[7:4] > 4'd4) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end else if (window[3:0] == 4'd0 || window[3:0] > 4'd8) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
          parse_next.state = SEQUENCE_B;
        end

        SEQUENCE_B: begin
          need = 6'd31;
          length = 6'd31;
          if (!window[13]) begin
            fault = 1'b1;
            fault_code = ERR_MARKER;
          end else if (window[2]) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
          parse_next.count = 5'd15;
          if (window[1]) begin
            parse_next.matrix_index = 2'd2;
            parse_next.state = MATRIX_DATA;
          end else begin
            parse_next.matrix_index = 2'd3;
            parse_next.state = MATRIX_FLAG;
          end
        end

        MATRIX_FLAG: begin
          need = 6'd1;
          length = 6'd1;
          parse_next.count = 5'd15;
          if (window[31]) begin
            parse_next.state = MATRIX_DATA;
          end else if (parse.matrix_index == 2'd3) begin
            parse_next.state = TAIL;
          end else begin
            parse_next.matrix_index = parse.matrix_index + 2'd1;
          end
        end

        MATRIX_DATA: begin
          need = 6'd32;
          length = 6'd32;
          if (window[31:24] == 8'd0 || window[23:16] == 8'd0 ||
              window[15:8] == 8'd0 || window[7:0] == 8'd0) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
          parse_next.count = parse.count - 5'd1;
          if (parse.count == 5'd0) begin
            if (parse.matrix_index == 2'd3) begin
              parse_next.state = TAIL;
            end else begin
              parse_next.matrix_index = parse.matrix_index + 2'd1;
              parse_next.state = MATRIX_FLAG;
            end
          end
        end

        EXTENSION_ID: begin
          need = 6'd4;
          length = 6'd4;
          parse_next.state = SKIP;
          parse_next.ext_expected = 1'b0;
          header_good_next = 1'b0;
          if (parse.ext_expected && (window[31:28] == 4'd1 || header_good)) begin
            if (window[31:28] == 4'd1) begin
              header_good_next = header_good;
              parse_next.unit_kind = UNIT_SEQUENCE_EXT;
              parse_next.state = SEQUENCE_EXT_A;
            end else begin
              // Give the header its NO_EXTENSION, then read the identifier again
              // for the checks of this unit
              length = 6'd0;
              fault = 1'b1;
              fault_code = ERR_NO_EXTENSION;
              fault_resume = 1'b1;
              parse_next.state = EXTENSION_ID;
            end
          end else if (parse.picture_state == PICTURE_WAIT_EXT) begin
            parse_next.picture_state = PICTURE_REJECTED;
            if (window[31:28] == 4'd8) begin
              parse_next.unit_kind = UNIT_CODING_EXT;
              parse_next.state = CODING_EXT_A;
            end else begin
              length = 6'd0;
              fault = 1'b1;
              fault_code = ERR_NO_EXTENSION;
              fault_resume = 1'b1;
              parse_next.state = EXTENSION_ID;
              parse_next.height_pending = 1'b0;
            end
          end else if (parse.picture_state == PICTURE_REJECTED && window[31:28] == 4'd8) begin
            parse_next.state = SKIP;
          end else begin
            case (window[31:28])
              4'd1, 4'd8: begin
                fault = 1'b1;
                fault_code = ERR_UNEXPECTED;
              end
              4'd2: parse_next.state = DISPLAY_A;
              4'd3: begin
                parse_next.matrix_index = 2'd0;
                parse_next.state = MATRIX_FLAG;
              end
              4'd4, 4'd7, 4'd11, 4'd12: ;
              default: begin
                fault = 1'b1;
                fault_code = ERR_HEADER_VALUE;
              end
            endcase
          end
        end

        SEQUENCE_EXT_A: begin
          need = 6'd28;
          length = 6'd28;
          parse_next.chroma_format = window[22:21];
          if (!window[23]) begin
            parse_next.mb_height = parse.mb_height + {8'd0, parse.mb_height[0]};
          end
          if (window[20:19] != 2'd0) begin
            parse_next.mb_width = 9'h1FF;
          end
          if (window[18:17] != 2'd0) begin
            parse_next.mb_height = 9'h1FF;
          end
          if (window[22:21] == 2'd0) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end else if (!window[4]) begin
            fault = 1'b1;
            fault_code = ERR_MARKER;
          end
          parse_next.state = SEQUENCE_EXT_B;
        end

        SEQUENCE_EXT_B: begin
          need = 6'd16;
          length = 6'd16;
          size_product_next = product;
          parse_next.state = SEQUENCE_EXT_SIZE;
        end

        SEQUENCE_EXT_SIZE: begin
          parse_next.state = TAIL;
          if (header_good && (parse.mb_width[8] || parse.mb_height[8] || size_product > 16'd8192)) begin
            fault = 1'b1;
            fault_code = ERR_OVERSIZE;
          end
        end

        DISPLAY_A: begin
          need = 6'd4;
          length = 6'd4;
          parse_next.state = window[28] ? DISPLAY_COLOUR : DISPLAY_B;
          if (window[31:29] > 3'd5) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        DISPLAY_COLOUR: begin
          need = 6'd24;
          length = 6'd24;
          parse_next.state = DISPLAY_B;
          if (window[31:24] == 8'd0 || window[23:16] == 8'd0 || window[15:8] == 8'd0) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        DISPLAY_B: begin
          need = 6'd29;
          length = 6'd29;
          parse_next.state = TAIL;
          if (!window[17]) begin
            fault = 1'b1;
            fault_code = ERR_MARKER;
          end
        end

        CODING_EXT_A: begin
          // Keep the f_codes and coding flags of the picture
          need = 6'd30;
          length = 6'd30;
          parse_next.f_code = {window[19:16], window[23:20], window[27:24], window[31:28]};
          parse_next.dc_precision = window[15:14];
          parse_next.structure = window[13:12];
          parse_next.frame_pred = window[10];
          parse_next.concealment = window[9];
          parse_next.intra_vlc = window[7];
          parse_next.state = window[2] ? CODING_EXT_B : TAIL;
          f_code_bad = 1'b0;
          for (int index = 0; index < 4; index++) begin
            if (window[31 - 4 * index -: 4] == 4'd0 ||
                (window[31 - 4 * index -: 4] >= 4'd10 && window[31 - 4 * index -: 4] <= 4'd14)) begin
              f_code_bad = 1'b1;
            end
          end
          if (parse.picture_type != TYPE_B && window[23:16] != 8'hFF) begin
            f_code_bad = 1'b1;
          end
          if (parse.picture_type == TYPE_I && !window[9] && window[31:24] != 8'hFF) begin
            f_code_bad = 1'b1;
          end
          if (f_code_bad || window[13:12] == 2'd0) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        CODING_EXT_B: begin
          need = 6'd20;
          length = 6'd20;
          parse_next.state = TAIL;
        end

        GOP_HEADER: begin
          need = 6'd27;
          length = 6'd27;
          parse_next.state = TAIL;
          if (window[30:26] > 5'd23 || window[25:20] > 6'd59) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end else if (!window[19]) begin
            fault = 1'b1;
            fault_code = ERR_MARKER;
          end else if (window[18:13] > 6'd59 || window[12:7] > 6'd59) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PICTURE_A: begin
          need = 6'd29;
          length = 6'd29;
          parse_next.picture_type = window[20:19];
          parse_next.state = PICTURE_B;
          if (window[21:19] == 3'd0 || window[21:19] > 3'd3) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PICTURE_B: begin
          // Read the MPEG-1 vector fields and the first extra bit
          case (parse.picture_type)
            TYPE_I: begin
              need = 6'd1;
              extra = window[31];
            end
            TYPE_B: begin
              need = 6'd9;
              extra = window[23];
              if (window[27:24] != 4'b0111) begin
                fault = 1'b1;
                fault_code = ERR_HEADER_VALUE;
              end
            end
            default: begin
              need = 6'd5;
              extra = window[27];
            end
          endcase
          if (parse.picture_type != TYPE_I && window[31:28] != 4'b0111) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
          length = need;
          parse_next.state = extra ? PICTURE_EXTRA : TAIL;
        end

        PICTURE_EXTRA: begin
          need = 6'd9;
          length = 6'd9;
          parse_next.state = window[23] ? PICTURE_EXTRA : TAIL;
        end

        SLICE_A: begin
          // Read the row extension and the slice quantiser
          if (parse.tall) begin
            need = 6'd8;
            row = {1'b0, window[31:29], 7'd0} + {3'd0, parse.start_value} - 11'd1;
            quantiser = window[28:24];
          end else begin
            need = 6'd5;
            row = {3'd0, parse.start_value} - 11'd1;
            quantiser = window[31:27];
          end
          length = need;
          new_row_next = row[7:0];
          quant_zero_next = quantiser == 5'd0;
          parse_next.state = SLICE_SETUP;
          if (row >= {3'd0, picture_height}) begin
            fault = 1'b1;
            fault_code = ERR_SLICE_ORDER;
          end
        end

        SLICE_SETUP: begin
          // Close the picture when the row steps back
          backward = parse.slice_seen && (new_row < parse.slice_row);
          event_next.close = backward && parse.map_open;
          event_next.close_end_not_seen = backward;
          event_next.picture_reset = backward;
          event_next.slice_begin = 1'b1;
          event_next.slice_map = parse.map_open && !backward;
          event_next.row_start = product;
          if (backward) begin
            parse_next.map_open = 1'b0;
          end
          parse_next.slice_seen = 1'b1;
          parse_next.slice_row = new_row;
          parse_next.first_mb = 1'b1;
          parse_next.state = SLICE_EXTRA;
          fault_in_slice = 1'b1;
          if (quant_zero) begin
            fault = 1'b1;
            fault_code = ERR_QUANT;
          end
        end

        SLICE_EXTRA: begin
          need = 6'd9;
          fault_in_slice = 1'b1;
          if (window[31]) begin
            length = 6'd9;
          end else begin
            length = 6'd1;
            parse_next.state = MB_ADDRESS;
          end
        end

        MB_ADDRESS: begin
          need = 6'd23;
          length = {2'd0, mbai_length};
          fault_in_slice = 1'b1;
          if (!parse.first_mb && window[31:9] == 23'd0) begin
            length = 6'd0;
            event_next.slice_end = 1'b1;
            parse_next.state = TAIL;
          end else if (!mbai_valid) begin
            fault = 1'b1;
            fault_code = (window_final && window_bits < 6'd11) ? ERR_TRUNCATED : ERR_VLC;
          end else if (mbai_escape) begin
            event_next.escape = 1'b1;
          end else begin
            event_next.increment_valid = 1'b1;
            event_next.increment = mbai_increment;
            event_next.skip_forbidden = parse.picture_type == TYPE_I;
            parse_next.first_mb = 1'b0;
            parse_next.state = MB_TYPE;
          end
        end

        MB_TYPE: begin
          need = 6'd6;
          length = {3'd0, type_length};
          fault_in_slice = 1'b1;
          parse_next.mb_intra = type_intra;
          parse_next.mb_pattern = type_pattern;
          parse_next.mb_forward = type_forward;
          parse_next.mb_backward = type_backward;
          parse_next.has_quant = type_quant;
          parse_next.has_motion_type = (type_forward || type_backward) && !(frame_picture && parse.frame_pred);
          parse_next.has_dct_type = frame_picture && !parse.frame_pred && (type_intra || type_pattern);
          parse_next.mv_two = 1'b0;
          parse_next.mv_field = !frame_picture;
          parse_next.mv_dual = 1'b0;
          if (!type_valid) begin
            fault = 1'b1;
            fault_code = (window_final && window_bits < 6'd6) ? ERR_TRUNCATED : ERR_VLC;
          end else if (parse_next.has_quant || parse_next.has_motion_type || parse_next.has_dct_type) begin
            parse_next.state = MB_MODES;
          end else begin
            parse_next = after_modes(parse_next, intra_mask);
          event_next.mb_done = parse_next.state == MB_ADDRESS;
          end
        end

        MB_MODES: begin
          // Read motion type, DCT type and quantiser as one group
          motion_type = window[31:30];
          case ({parse.has_motion_type, parse.has_dct_type})
            2'b11: quantiser = window[28:24];
            2'b10: quantiser = window[29:25];
            2'b01: quantiser = window[30:26];
            default: quantiser = window[31:27];
          endcase
          need = (parse.has_motion_type ? 6'd2 : 6'd0) + (parse.has_dct_type ? 6'd1 : 6'd0) +
                 (parse.has_quant ? 6'd5 : 6'd0);
          length = need;
          fault_in_slice = 1'b1;
          if (parse.has_motion_type) begin
            parse_next.mv_two = frame_picture ? (motion_type == 2'd1) : (motion_type == 2'd2);
            parse_next.mv_field = !frame_picture || (motion_type != 2'd2);
            parse_next.mv_dual = motion_type == 2'd3;
          end
          if (parse.has_motion_type && (motion_type == 2'd0 ||
              (motion_type == 2'd3 && parse.picture_type == TYPE_B))) begin
            fault = 1'b1;
            fault_code = ERR_VLC;
          end else if (parse.has_quant && quantiser == 5'd0) begin
            fault = 1'b1;
            fault_code = ERR_QUANT;
          end
          parse_next = after_modes(parse_next, intra_mask);
          event_next.mb_done = parse_next.state == MB_ADDRESS;
        end

        FIELD_SELECT: begin
          need = 6'd1;
          length = 6'd1;
          fault_in_slice = 1'b1;
          parse_next.state = MOTION_CODE;
        end

        MOTION_CODE: begin
          need = 6'd11;
          length = {2'd0, motion_length};
          fault_in_slice = 1'b1;
          parse_next.plus_sixteen = motion_plus_sixteen;
          parse_next.count = {1'b0, f_code_now - 4'd1};
          if (!motion_valid) begin
            fault = 1'b1;
            fault_code = (window_final && window_bits < 6'd11) ? ERR_TRUNCATED : ERR_VLC;
          end else if (f_code_now == 4'd15 || (motion_plus_sixteen && f_code_now == 4'd1)) begin
            fault = 1'b1;
            fault_code = ERR_MOTION_VECTOR;
          end else if (!motion_zero && f_code_now != 4'd1) begin
            parse_next.state = MOTION_RESIDUAL;
          end else begin
            parse_next = after_component(parse_next, intra_mask);
          event_next.mb_done = parse_next.state == MB_ADDRESS;
          end
        end

        MOTION_RESIDUAL: begin
          need = {1'b0, parse.count};
          length = need;
          fault_in_slice = 1'b1;
          if (parse.plus_sixteen && ((window[31:24] & residual_mask) == residual_mask)) begin
            fault = 1'b1;
            fault_code = ERR_MOTION_VECTOR;
          end
          parse_next = after_component(parse_next, intra_mask);
          event_next.mb_done = parse_next.state == MB_ADDRESS;
        end

        DUAL_PRIME: begin
          need = 6'd2;
          length = window[31] ? 6'd2 : 6'd1;
          fault_in_slice = 1'b1;
          parse_next = next_component(parse_next, intra_mask);
          event_next.mb_done = parse_next.state == MB_ADDRESS;
        end

        CONCEAL_MARKER: begin
          need = 6'd1;
          length = 6'd1;
          fault_in_slice = 1'b1;
          if (!window[31]) begin
            fault = 1'b1;
            fault_code = ERR_MARKER;
          end
          parse_next = after_marker(parse_next, intra_mask);
          event_next.mb_done = parse_next.state == MB_ADDRESS;
        end

        CBP: begin
          need = 6'd9;
          length = {2'd0, cbp_length};
          fault_in_slice = 1'b1;
          parse_next.block_mask = {6'd0, cbp_pattern[0], cbp_pattern[1], cbp_pattern[2],
                                   cbp_pattern[3], cbp_pattern[4], cbp_pattern[5]};
          parse_next.coef_first = 1'b1;
          parse_next.state = (parse.chroma_format == CHROMA_420) ? COEFFICIENT : CBP_EXT;
          if (!cbp_valid) begin
            fault = 1'b1;
            fault_code = (window_final && window_bits < 6'd9) ? ERR_TRUNCATED : ERR_VLC;
          end else if (cbp_pattern == 6'd0 && parse.chroma_format == CHROMA_420) begin
            fault = 1'b1;
            fault_code = ERR_CBP;
          end
        end

        CBP_EXT: begin
          need = (parse.chroma_format == CHROMA_422) ? 6'd2 : 6'd6;
          length = need;
          fault_in_slice = 1'b1;
          if (parse.chroma_format == CHROMA_422) begin
            parse_next.block_mask[7:6] = {window[30], window[31]};
          end else begin
            parse_next.block_mask[11:6] = {window[26], window[27], window[28],
                                           window[29], window[30], window[31]};
          end
          if (parse_next.block_mask == 12'd0) begin
            event_next.mb_done = 1'b1;
            parse_next.state = MB_ADDRESS;
          end else begin
            parse_next.state = COEFFICIENT;
          end
        end

        DC_SIZE: begin
          need = 6'd10;
          length = {2'd0, dc_length};
          fault_in_slice = 1'b1;
          event_next.dc = 1'b1;
          parse_next.count = {1'b0, dc_size};
          parse_next.coef_first = 1'b0;
          parse_next.state = (dc_size == 4'd0) ? COEFFICIENT : DC_DIFF;
          if (!dc_valid) begin
            fault = 1'b1;
            fault_code = (window_final && window_bits < 6'd10) ? ERR_TRUNCATED : ERR_VLC;
          end else if (dc_size > 4'd8 + {2'd0, parse.dc_precision}) begin
            fault = 1'b1;
            fault_code = ERR_DC_SIZE;
          end
        end

        DC_DIFF: begin
          need = {1'b0, parse.count};
          length = need;
          fault_in_slice = 1'b1;
          parse_next.state = COEFFICIENT;
        end

        COEFFICIENT: begin
          need = 6'd24;
          length = {1'b0, dct_length};
          fault_in_slice = 1'b1;
          parse_next.coef_first = 1'b0;
          if (!dct_valid) begin
            fault = 1'b1;
            fault_code = (window_final && window_bits < 6'd17) ? ERR_TRUNCATED : ERR_VLC;
          end else if (dct_end_of_block) begin
            parse_next.block_mask = mask_after_block;
            parse_next.coef_first = 1'b1;
            if (mask_after_block == 12'd0) begin
              event_next.mb_done = 1'b1;
              parse_next.state = MB_ADDRESS;
            end else if (parse.mb_intra) begin
              parse_next.state = DC_SIZE;
            end
          end else begin
            event_next.coef = 1'b1;
            event_next.coef_first = parse.coef_first;
            event_next.run = dct_escape ? window[25:20] : dct_run;
            event_next.level_bad = dct_escape && (window[19:8] == 12'h000 || window[19:8] == 12'h800);
          end
        end

        default: begin
          parse_next.state = SKIP;
        end
      endcase

      // Take a code that runs past the end of the unit as truncated. This wins
      // over the field checks above, because they then looked at padding.
      if (length > window_bits && parse.state != SKIP && parse.state != DONE && parse.state != TAIL) begin
        fault = 1'b1;
        fault_code = ERR_TRUNCATED;
        if (parse.state == SLICE_A) begin
          fault_in_slice = 1'b0;
        end
      end

      // Stop a slice that the tracking stage found faulty
      if (track.faulted && parse.unit_kind == UNIT_SLICE && parse.state >= SLICE_EXTRA) begin
        need = 6'd0;
        length = 6'd0;
        fault = 1'b0;
        event_next = '0;
        parse_next = parse;
        parse_next.state = SKIP;
      end
    end

    // Skip the rest of a faulty unit
    if (fault) begin
      event_next.fault = 1'b1;
      event_next.fault_code = fault_code;
      event_next.fault_in_slice = fault_in_slice;
      event_next.escape = 1'b0;
      event_next.increment_valid = 1'b0;
      event_next.mb_done = 1'b0;
      event_next.dc = 1'b0;
      event_next.coef = 1'b0;
      event_next.slice_end = 1'b0;
      event_next.prologue = event_next.prologue | fault_resume;
      if (!start_pending && !fault_resume) begin
        parse_next.state = SKIP;
      end
    end
  end

  // Continue after the macroblock modes
  function automatic parse_context_t after_modes(input parse_context_t current, input logic [11:0] all_blocks);
    parse_context_t next;
    next = current;
    if (next.mb_forward || (next.mb_intra && next.concealment)) begin
      next = start_vector(next, 1'b0);
    end else if (next.mb_backward) begin
      next = start_vector(next, 1'b1);
    end else begin
      next = after_vectors(next, all_blocks);
    end
    return next;
  endfunction

  // Begin the vectors of one direction
  function automatic parse_context_t start_vector(input parse_context_t current, input logic direction);
    parse_context_t next;
    next = current;
    next.mv_direction = direction;
    next.mv_vector = 1'b0;
    next.mv_component = 1'b0;
    next.state = (next.mv_two || (next.mv_field && !next.mv_dual)) ? FIELD_SELECT : MOTION_CODE;
    return next;
  endfunction

  // Continue after one motion code and its residual
  function automatic parse_context_t after_component(input parse_context_t current, input logic [11:0] all_blocks);
    parse_context_t next;
    next = current;
    if (next.mv_dual) begin
      next.state = DUAL_PRIME;
    end else begin
      next = next_component(next, all_blocks);
    end
    return next;
  endfunction

  // Move to the next component, vector or direction
  function automatic parse_context_t next_component(input parse_context_t current, input logic [11:0] all_blocks);
    parse_context_t next;
    next = current;
    if (!next.mv_component) begin
      next.mv_component = 1'b1;
      next.state = MOTION_CODE;
    end else if (next.mv_two && !next.mv_vector) begin
      next.mv_vector = 1'b1;
      next.mv_component = 1'b0;
      next.state = FIELD_SELECT;
    end else if (!next.mv_direction && next.mb_backward) begin
      next = start_vector(next, 1'b1);
    end else begin
      next = after_vectors(next, all_blocks);
    end
    return next;
  endfunction

  // Continue after the motion vectors
  function automatic parse_context_t after_vectors(input parse_context_t current, input logic [11:0] all_blocks);
    parse_context_t next;
    next = current;
    if (next.mb_intra && next.concealment) begin
      next.state = CONCEAL_MARKER;
    end else begin
      next = after_marker(next, all_blocks);
    end
    return next;
  endfunction

  // Continue with the pattern, the blocks or the next macroblock
  function automatic parse_context_t after_marker(input parse_context_t current, input logic [11:0] all_blocks);
    parse_context_t next;
    next = current;
    if (next.mb_pattern) begin
      next.state = CBP;
    end else if (next.mb_intra) begin
      next.block_mask = all_blocks;
      next.coef_first = 1'b0;
      next.state = DC_SIZE;
    end else begin
      next.state = MB_ADDRESS;
    end
    return next;
  endfunction

  // Decide when the engine takes a step
  assign can_step = start_pending || disc_pending ||
                    ((parse.state != DONE || window_bits != 6'd0) &&
                     (window_bits >= need || window_final));
  assign step = active && !hold && can_step;
  assign need_bits = (start_pending || disc_pending) ? 6'd0 : need;
  assign consume = step ? length : 6'd0;
  assign unit_done = (parse.state == DONE) && !start_pending && !disc_pending && !event_reg.valid;

  // Register the parse stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse <= '0;
      event_reg <= '0;
      start_pending <= 1'b0;
      disc_pending <= 1'b0;
      header_good <= 1'b0;
      new_row <= 8'd0;
      quant_zero <= 1'b0;
      size_product <= 16'd0;
    end else if (ctx_load) begin
      parse <= ctx_in[PARSE_BITS-1:0];
      header_good <= ctx_in[PARSE_BITS+TRACK_BITS];
      event_reg <= '0;
      start_pending <= 1'b0;
      disc_pending <= 1'b0;
    end else begin
      if (step) begin
        parse <= parse_next;
        header_good <= header_good_next;
        event_reg <= event_next;
        new_row <= new_row_next;
        quant_zero <= quant_zero_next;
        size_product <= size_product_next;
        if (disc_pending) begin
          disc_pending <= 1'b0;
        end else if (start_pending) begin
          start_pending <= 1'b0;
        end
      end else begin
        event_reg <= '0;
      end
      if (discontinuity) begin
        disc_pending <= 1'b1;
      end
      if (unit_start) begin
        start_pending <= 1'b1;
        parse.start_value <= start_code;
      end
    end
  end

  // Track addresses, coefficient index and map ranges
  logic [13:0] saturated_row_start;
  logic [13:0] row_end_sum;
  logic [13:0] address_sum;
  logic [13:0] escape_sum;
  logic [6:0]  coef_position;
  logic        track_fault;
  logic [5:0]  track_code;
  logic [12:0] track_address;
  logic        clear_valid;
  logic [12:0] clear_first;
  logic [12:0] clear_last;
  engine_map_t map_candidate [4];
  logic [3:0]  map_candidate_valid;
  engine_map_t map_push [2];
  logic [1:0]  map_push_valid;

  assign saturated_row_start = (event_reg.row_start > 16'd8191) ? 14'd8191 : event_reg.row_start[13:0];
  assign row_end_sum = saturated_row_start + {5'd0, parse.mb_width};
  assign address_sum = track.mb_address + {8'd0, event_reg.increment} - 14'd1;
  assign escape_sum = track.mb_address + 14'd33;
  assign coef_position = (event_reg.coef_first ? 7'd0 : track.coef_index) + {1'b0, event_reg.run};

  // Give addresses past 0x1FFF as 0x1FFF in a record
  function automatic logic [12:0] record_address(input logic [13:0] address);
    return address[13] ? NO_ADDRESS : address[12:0];
  endfunction

  always_comb begin
    track_next = track;
    track_fault = 1'b0;
    track_code = ERR_NONE;
    track_address = NO_ADDRESS;
    clear_valid = 1'b0;
    clear_first = 13'd0;
    clear_last = 13'd0;

    if (event_reg.valid) begin
      if (event_reg.prologue || event_reg.unit_begin) begin
        track_next.faulted = 1'b0;
        track_next.in_slice = 1'b0;
      end
      if (event_reg.count_picture) begin
        track_next.any_picture = 1'b1;
        track_next.picture = track.picture + {7'd0, track.any_picture};
      end
      if (event_reg.picture_reset) begin
        track_next.earlier_end = 14'd0;
      end
      if (event_reg.slice_begin) begin
        track_next.in_slice = 1'b1;
        track_next.slice_map = event_reg.slice_map;
        track_next.has_first = 1'b0;
        track_next.mb_address = saturated_row_start;
        track_next.row_end = row_end_sum;
      end

      // Check and apply the parse events of a slice
      if (!track.faulted && !event_reg.fault) begin
        // Clamp escapes at 8,192, past every picture, so that the address cannot wrap
        if (event_reg.escape) begin
          track_next.mb_address = (escape_sum > PAST_LAST) ? PAST_LAST : escape_sum;
        end
        if (event_reg.increment_valid) begin
          if (address_sum >= track.row_end ||
              (!track.has_first && address_sum < track.earlier_end) ||
              (track.has_first && event_reg.skip_forbidden && address_sum != track.finished_end)) begin
            track_fault = 1'b1;
            track_code = ERR_MB_ADDRESS;
            track_address = record_address(address_sum);
          end else begin
            track_next.mb_address = address_sum;
            track_next.finished_end = address_sum;
            if (!track.has_first) begin
              track_next.has_first = 1'b1;
              track_next.slice_first = address_sum[12:0];
            end
          end
        end
        if (event_reg.dc) begin
          track_next.coef_index = 7'd1;
        end
        if (event_reg.coef) begin
          if (coef_position > 7'd63) begin
            track_fault = 1'b1;
            track_code = ERR_RUN;
            track_address = record_address(track.mb_address);
          end else if (event_reg.level_bad) begin
            track_fault = 1'b1;
            track_code = ERR_LEVEL;
            track_address = record_address(track.mb_address);
          end else begin
            track_next.coef_index = coef_position + 7'd1;
          end
        end
        if (event_reg.mb_done) begin
          track_next.mb_address = track.mb_address + 14'd1;
          track_next.finished_end = track.mb_address + 14'd1;
        end
      end

      // Take the fault that the parse stage found
      if (event_reg.fault && (event_reg.prologue || !track.faulted || event_reg.unit_begin)) begin
        track_fault = 1'b1;
        track_code = event_reg.fault_code;
        track_address = event_reg.fault_in_slice ? record_address(track_next.mb_address) : NO_ADDRESS;
      end

      // End the slice at a fault, at its end or at a discontinuity
      if ((track_fault || event_reg.slice_end || event_reg.discontinuity) &&
          track_next.in_slice && !track.faulted) begin
        clear_valid = track_next.slice_map && track_next.has_first &&
                      (track_next.finished_end > {1'b0, track_next.slice_first});
        clear_first = track_next.slice_first;
        clear_last = 13'(track_next.finished_end - 14'd1);
        if (track_next.has_first) begin
          track_next.earlier_end = track_next.finished_end;
        end
        track_next.in_slice = 1'b0;
      end
      if (track_fault && !event_reg.prologue) begin
        track_next.faulted = 1'b1;
      end
    end
  end

  // Order the map requests of one event
  always_comb begin
    map_candidate[0] = '{op: MAP_CLEAR, first: clear_first, last: clear_last, flags: 3'd0};
    map_candidate[1] = '{op: event_reg.field_height ? MAP_FLAG : MAP_OPEN,
                         first: {5'd0, event_reg.open_width},
                         last: {5'd0, event_reg.open_height}, flags: 3'd0};
    map_candidate[2] = '{op: MAP_CLOSE, first: 13'd0, last: 13'd0,
                         flags: 3'(event_reg.close_end_not_seen) << FLAG_END_NOT_SEEN};
    map_candidate[3] = '{op: MAP_FLAG, first: 13'd0, last: 13'd0, flags: 3'd1 << FLAG_DISCONTINUITY};
    map_candidate_valid = {event_reg.flag_discontinuity, event_reg.close,
                           event_reg.open | event_reg.field_height, clear_valid} &
                          {4{event_reg.valid}};
    map_push[0] = map_candidate[0];
    map_push[1] = map_candidate[0];
    map_push_valid = 2'b00;
    for (int index = 0; index < 4; index++) begin
      if (map_candidate_valid[index]) begin
        if (!map_push_valid[0]) begin
          map_push[0] = map_candidate[index];
          map_push_valid[0] = 1'b1;
        end else if (!map_push_valid[1]) begin
          map_push[1] = map_candidate[index];
          map_push_valid[1] = 1'b1;
        end
      end
    end
  end

  // Register the tracking stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
    end else if (ctx_load) begin
      track <= ctx_in[PARSE_BITS +: TRACK_BITS];
    end else begin
      track <= track_next;
    end
  end

  // Queue the map requests
  logic map_pop;
  assign map_pop = map_valid && map_ready;
  assign map_valid = map_count != 3'd0;
  assign map = map_queue[map_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_read <= 2'd0;
      map_write <= 2'd0;
      map_count <= 3'd0;
      for (int index = 0; index < 4; index++) begin
        map_queue[index] <= '0;
      end
    end else begin
      if (map_push_valid[0]) begin
        map_queue[map_write] <= map_push[0];
      end
      if (map_push_valid[1]) begin
        map_queue[map_write + 2'd1] <= map_push[1];
      end
      map_write <= map_write + {1'b0, map_push_valid[0]} + {1'b0, map_push_valid[1]};
      map_read <= map_read + {1'b0, map_pop};
      map_count <= map_count + {2'd0, map_push_valid[0]} + {2'd0, map_push_valid[1]} - {2'd0, map_pop};
    end
  end

  // Queue the error records
  logic error_pop;
  logic error_push;
  engine_error_t error_entry;
  assign error_push = track_fault;
  assign error_entry = '{code: track_code, mb_address: track_address, picture: track_next.picture};
  assign error_pop = err_valid && err_ready;
  assign err_valid = error_count != 2'd0;
  assign err = error_queue[error_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_read <= 1'b0;
      error_write <= 1'b0;
      error_count <= 2'd0;
      error_queue[0] <= '0;
      error_queue[1] <= '0;
    end else begin
      if (error_push) begin
        error_queue[error_write] <= error_entry;
      end
      error_write <= error_write ^ error_push;
      error_read <= error_read ^ error_pop;
      error_count <= error_count + {1'b0, error_push} - {1'b0, error_pop};
    end
  end

  assign ctx_out = {{SPARE_BITS-1{1'b0}}, header_good, track, parse};

endmodule
