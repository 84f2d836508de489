// VC-1 syntax engine

module lane_vc1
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

  // Phases that wait for bits have bit 6 clear and may end a segment. Phases
  // with bit 6 set take no bits and always finish within the segment, so the
  // transient registers that they use are not part of the context.
  typedef enum logic [7:0] {
    PH_SKIP           = 8'd0,
    PH_SEQ_A          = 8'd1,
    PH_SEQ_B          = 8'd2,
    PH_SEQ_DISPLAY    = 8'd3,
    PH_SEQ_ASPECT     = 8'd4,
    PH_SEQ_RATE       = 8'd5,
    PH_SEQ_COLOR      = 8'd6,
    PH_SEQ_HRD        = 8'd7,
    PH_SEQ_BUCKET     = 8'd8,
    PH_ENTRY_A        = 8'd9,
    PH_ENTRY_HRD      = 8'd10,
    PH_ENTRY_SIZE     = 8'd11,
    PH_ENTRY_TAIL     = 8'd12,
    PH_FCM            = 8'd13,
    PH_PTYPE          = 8'd14,
    PH_TFCNTR         = 8'd15,
    PH_PULLDOWN       = 8'd16,
    PH_PANSCAN        = 8'd17,
    PH_PANSCAN_WINDOW = 8'd18,
    PH_RNDCTRL        = 8'd19,
    PH_REFDIST        = 8'd20,
    PH_INTERP         = 8'd21,
    PH_BFRACTION      = 8'd22,
    PH_PQINDEX        = 8'd23,
    PH_QFLAGS         = 8'd24,
    PH_CONDOVER       = 8'd25,
    PH_NUMREF         = 8'd26,
    PH_MVRANGE        = 8'd27,
    PH_DMVRANGE       = 8'd28,
    PH_FOURMV         = 8'd29,
    PH_LUMA           = 8'd30,
    PH_MVMODE         = 8'd31,
    PH_MVMODE2        = 8'd32,
    PH_ICFIELD        = 8'd33,
    PH_BMVMODE        = 8'd34,
    PH_BMVMODE1       = 8'd35,
    PH_BINTCOMP       = 8'd36,
    PH_TABLES         = 8'd37,
    PH_DQFRM          = 8'd38,
    PH_DQPROFILE      = 8'd39,
    PH_PQDIFF         = 8'd40,
    PH_TTMB           = 8'd41,
    PH_TRANSACFRM     = 8'd42,
    PH_TRANSACFRM2    = 8'd43,
    PH_TRANSDCTAB     = 8'd44,
    PH_BP_FIELDTX     = 8'd45,
    PH_BP_ACPRED      = 8'd46,
    PH_BP_OVERFLAGS   = 8'd47,
    PH_BP_MVTYPE      = 8'd48,
    PH_BP_SKIP        = 8'd49,
    PH_BP_DIRECT      = 8'd50,
    PH_BP_FORWARD     = 8'd51,
    PH_FIRST_SLICE    = 8'd52,
    PH_SLICE_ADDR     = 8'd53,
    PH_FIELDTX        = 8'd54,
    PH_CBPCY          = 8'd55,
    PH_ACPRED         = 8'd56,
    PH_OVERFLAG       = 8'd57,
    PH_MQUANT         = 8'd58,
    PH_DC             = 8'd59,
    PH_DC_EXTRA       = 8'd60,
    PH_AC             = 8'd61,
    PH_AC_SECOND      = 8'd62,
    PH_ESCAPE3        = 8'd63,
    PH_UNIT           = 8'd64,
    PH_RESOLVE_FLAG   = 8'd65,
    PH_RESOLVE_CLEAR  = 8'd66,
    PH_CLOSE          = 8'd67,
    PH_KIND           = 8'd68,
    PH_SLICE_START    = 8'd69,
    PH_SLICE_ROWS     = 8'd70,
    PH_SLICE_CHECK    = 8'd71,
    PH_SLICE_BEGIN    = 8'd72,
    PH_DISC_FLAG      = 8'd73,
    PH_SKIPPED_CLEAR  = 8'd74,
    PH_MB_QUANT       = 8'd75,
    PH_MB_FLAGS       = 8'd128,
    PH_MVDATA         = 8'd129,
    PH_MV_BITS        = 8'd130,
    PH_BMVTYPE        = 8'd131,
    PH_MB_TTMB        = 8'd132,
    PH_TTBLK          = 8'd133,
    PH_SUBBLKPAT      = 8'd134,
    PH_HALVES         = 8'd135
  } phase_t;

  // Units
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_SEQUENCE = 3'd1;
  localparam logic [2:0] KIND_ENTRY = 3'd2;
  localparam logic [2:0] KIND_FRAME = 3'd3;
  localparam logic [2:0] KIND_FIELD = 3'd4;
  localparam logic [2:0] KIND_SLICE = 3'd5;
  localparam logic [2:0] KIND_USER = 3'd6;
  localparam logic [2:0] KIND_END = 3'd7;

  localparam logic [1:0] SEQ_NONE = 2'd0;
  localparam logic [1:0] SEQ_VALID = 2'd1;
  localparam logic [1:0] SEQ_OVERSIZE = 2'd2;

  localparam logic [1:0] PIC_NONE = 2'd0;
  localparam logic [1:0] PIC_OK = 2'd1;
  localparam logic [1:0] PIC_REJECTED = 2'd2;
  localparam logic [1:0] PIC_SKIPPED = 2'd3;

  localparam logic [1:0] FCM_PROGRESSIVE = 2'd0;
  localparam logic [1:0] FCM_FRAME = 2'd1;
  localparam logic [1:0] FCM_FIELD = 2'd2;

  localparam logic [1:0] TYPE_P = 2'd0;
  localparam logic [1:0] TYPE_B = 2'd1;
  localparam logic [1:0] TYPE_I = 2'd2;
  localparam logic [1:0] TYPE_BI = 2'd3;

  localparam logic [1:0] CONDOVER_SELECT = 2'd2;
  localparam logic [1:0] DQPROFILE_ALL = 2'd3;

  localparam logic [12:0] NO_ADDRESS = 13'h1FFF;

  // Transform types of inter blocks
  localparam logic [2:0] TT_8X8 = 3'd0;
  localparam logic [2:0] TT_8X4_BOTTOM = 3'd1;
  localparam logic [2:0] TT_8X4_TOP = 3'd2;
  localparam logic [2:0] TT_8X4 = 3'd3;
  localparam logic [2:0] TT_4X8_RIGHT = 3'd4;
  localparam logic [2:0] TT_4X8_LEFT = 3'd5;
  localparam logic [2:0] TT_4X8 = 3'd6;
  localparam logic [2:0] TT_4X4 = 3'd7;

  // Picture fields that only intra or only inter pictures use share their bits
  typedef struct packed {
    logic [3:0] unused;
    logic [1:0] transacfrm2;
    logic [1:0] condover;
    logic       raw_fieldtx;
    logic       raw_acpred;
    logic       raw_overflags;
  } intra_coding_t;

  typedef struct packed {
    logic       mb_layer;
    logic       halfpel;
    logic [1:0] mvrange;
    logic [1:0] mvtab;
    logic [1:0] cbptab;
    logic       ttmb_per_mb;
    logic [1:0] ttfrm;
  } inter_coding_t;

  typedef union packed {
    intra_coding_t intra;
    inter_coding_t inter;
  } coding_t;

  // Header and bitplane scratch registers share their bits with the P and B macroblock registers
  typedef struct packed {
    logic [8:0] value;
    logic [7:0] count;
    logic [7:0] remaining;
    logic [2:0] imode;
  } header_work_t;

  typedef struct packed {
    logic       intra;
    logic       more;
    logic       direct;
    logic       interpolated;
    logic       second_vector;
    logic       block_level;
    logic [4:0] vector_bits;
    logic [2:0] ttmb;
    logic [2:0] transform;
    logic [3:0] parts;
    logic [6:0] unused;
  } block_work_t;

  typedef union packed {
    header_work_t header;
    block_work_t  block;
  } work_t;

  // The bitplane column counter shares its bits with the escape mode 3 sizes, which only the
  // macroblock layer uses, so that the macroblock column stays at 0 while a repeated header is read
  typedef struct packed {
    logic       valid;
    logic [3:0] level_size;
    logic [2:0] run_size;
  } escape_sizes_t;

  typedef union packed {
    escape_sizes_t escape;
    logic [7:0]    plane_col;
  } sizes_t;

  // Engine context, stored with the stream between segments
  typedef struct packed {
    logic [1:0]  seq_state;
    logic        entry_valid;
    logic [11:0] max_width;
    logic [11:0] max_height;
    logic        postprocflag;
    logic        pulldown_flag;
    logic        interlace;
    logic        tfcntrflag;
    logic        finterpflag;
    logic        psf;
    logic        hrd_flag;
    logic [4:0]  hrd_buckets;
    logic        panscan_flag;
    logic        refdist_flag;
    logic        extended_mv;
    logic        extended_dmv;
    logic        vstransform;
    logic        overlap;
    logic [1:0]  dquant;
    logic [1:0]  quantizer;
    logic [7:0]  width;
    logic [7:0]  height;
    logic [7:0]  picture;
    logic        any_region;
    logic [1:0]  pic_state;
    logic        region_open;
    logic [1:0]  fcm;
    logic [2:0]  fptype;
    logic        second_field;
    logic        field_allowed;
    logic [1:0]  ptype;
    logic [4:0]  pqindex;
    logic [4:0]  altpquant;
    logic        dquantfrm;
    logic [1:0]  dqprofile;
    logic [1:0]  dqedge;
    logic [1:0]  transacfrm;
    logic        transdctab;
    coding_t     coding;
    logic        partly_sent;
    logic [7:0]  row;
    logic        row_empty;
    logic        pending_whole;
    logic        pending_parsed;
    logic        slice_ok;
    logic        slice_parsed;
    logic        at_slice;
    logic        header_open;
    logic        unit_failed;
    logic [2:0]  unit_kind;
    logic [7:0]  phase;
    logic [7:0]  col;
    work_t       work;
    logic [2:0]  stage;
    logic [6:0]  position;
    logic [5:0]  cbpcy;
    logic [3:0]  coded;
    logic [1:0]  left_coded;
    logic [4:0]  mquant;
    sizes_t      sizes;
    logic [1:0]  escape_mode;
  } context_t;

  context_t ctx;
  context_t next_ctx;

  // Stop elaboration when the context does not fill the engine's share of the state word
  if ($bits(context_t) != ENGINE_CTX_BITS) begin : g_context_size
    $error("engine context is %0d bits, the state word holds %0d", $bits(context_t), ENGINE_CTX_BITS);
  end

  // Segment events and transient registers
  logic        start_pending;
  logic        discontinuity_pending;
  logic        emulation_pending;
  logic        emulation_new;
  logic [7:0]  unit_code;
  logic [7:0]  resume;
  logic [8:0]  end_row;
  logic        header_flag;
  logic        next_start_pending;
  logic        next_discontinuity_pending;
  logic        next_emulation_pending;
  logic        next_emulation_new;
  logic [7:0]  next_resume;
  logic [8:0]  next_end_row;
  logic        next_header_flag;

  // Outputs
  logic          err_valid_q;
  engine_error_t err_q;
  logic          map_valid_q;
  engine_map_t   map_q;
  logic          next_err_valid;
  engine_error_t next_err;
  logic          next_map_valid;
  engine_map_t   next_map;
  logic          output_busy;

  assign err_valid = err_valid_q;
  assign err = err_q;
  assign map_valid = map_valid_q;
  assign map = map_q;
  assign output_busy = (err_valid_q && !err_ready) || (map_valid_q && !map_ready);
  assign ctx_out = ctx;

  // Picture geometry and quantizer
  logic [7:0]  pic_height;
  logic [4:0]  pquant;
  logic        intra;
  logic [16:0] product_a;
  logic [16:0] product_b;
  logic [16:0] row_product;
  logic [16:0] mb_address;
  logic [12:0] fault_address;

  assign pic_height = (ctx.fcm == FCM_FIELD) ? 8'((9'(ctx.height) + 9'd1) >> 1) : ctx.height;
  assign intra = (ctx.ptype == TYPE_I) || (ctx.ptype == TYPE_BI);

  always_comb begin
    if (ctx.quantizer != 2'd0 || ctx.pqindex <= 5'd8) begin
      pquant = ctx.pqindex;
    end else if (ctx.pqindex <= 5'd28) begin
      pquant = ctx.pqindex - 5'd3;
    end else begin
      pquant = {ctx.pqindex[3:0], 1'b1};
    end
  end

  // Sequence size in macroblocks
  logic [9:0]  seq_width;
  logic [9:0]  seq_height;
  logic [15:0] seq_area;
  logic        seq_oversize;

  assign seq_width = 10'((13'(ctx.max_width) + 13'd8) >> 3);
  assign seq_height = 10'((13'(ctx.max_height) + 13'd8) >> 3);
  assign seq_area = seq_width[7:0] * seq_height[7:0];
  assign seq_oversize = (seq_width > 10'd255) || (seq_height > 10'd255) || (seq_area > 16'd8192);

  // Coefficient table selection
  logic [1:0] luma_table;
  logic [2:0] luma_set;
  logic [2:0] chroma_set;
  logic [2:0] ac_set;
  logic [4:0] escape_length;
  logic       chroma_block;
  logic       inter_block;

  // P and B pictures take the intra luma set from TRANSACFRM as well
  assign luma_table = intra ? ctx.coding.intra.transacfrm2 : ctx.transacfrm;

  always_comb begin
    case (luma_table)
      2'd1: luma_set = 3'd0;
      2'd2: luma_set = 3'd4;
      default: luma_set = (ctx.pqindex <= 5'd8) ? 3'd6 : 3'd2;
    endcase
    case (ctx.transacfrm)
      2'd1: chroma_set = 3'd1;
      2'd2: chroma_set = 3'd5;
      default: chroma_set = (ctx.pqindex <= 5'd8) ? 3'd7 : 3'd3;
    endcase
  end

  // The bitplane stage register holds the block number in the macroblock layer
  assign chroma_block = ctx.stage[2];
  assign inter_block = !intra && !ctx.work.block.intra;
  assign ac_set = (chroma_block || inter_block) ? chroma_set : luma_set;
  assign escape_length = (ac_set == 3'd0 || ac_set == 3'd1 || ac_set == 3'd3) ? 5'd9 : 5'd7;

  // Code tables, decoded in parallel from the window
  logic       ac_hit;
  logic       ac_escape;
  logic [4:0] ac_length;
  logic [5:0] ac_run;
  logic [6:0] ac_run_escape;
  logic       ac_last;
  logic       dc_hit;
  logic       dc_zero;
  logic       dc_escape;
  logic [4:0] dc_length;
  logic       cbpcy_hit;
  logic [3:0] cbpcy_length;
  logic [5:0] cbpcy_value;

  vc1_ac_table u_ac_table (
    .bits       (window[31:9]),
    .codingset  (ac_set),
    .hit        (ac_hit),
    .escape     (ac_escape),
    .length     (ac_length),
    .run        (ac_run),
    .run_escape (ac_run_escape),
    .last       (ac_last)
  );

  vc1_dc_table u_dc_table (
    .bits        (window[31:6]),
    .chroma      (chroma_block),
    .high_motion (ctx.transdctab),
    .hit         (dc_hit),
    .zero        (dc_zero),
    .escape      (dc_escape),
    .length      (dc_length)
  );

  vc1_cbpcy_table u_cbpcy_table (
    .bits   (window[31:19]),
    .hit    (cbpcy_hit),
    .length (cbpcy_length),
    .value  (cbpcy_value)
  );

  logic       mvdata_hit;
  logic [3:0] mvdata_length;
  logic       mvdata_more;
  logic       mvdata_escape;
  logic       mvdata_intra;
  logic [2:0] mvdata_x_class;
  logic [2:0] mvdata_y_class;
  logic       cbpcy_inter_hit;
  logic [3:0] cbpcy_inter_length;
  logic [5:0] cbpcy_inter_value;
  logic [1:0] transform_rate;
  logic       ttmb_hit;
  logic [3:0] ttmb_length;
  logic [3:0] ttmb_value;
  logic       ttblk_hit;
  logic [2:0] ttblk_length;
  logic [2:0] ttblk_value;
  logic       subblkpat_hit;
  logic [2:0] subblkpat_length;
  logic [3:0] subblkpat_value;

  vc1_mvdata_table u_mvdata_table (
    .bits    (window[31:17]),
    .select  (ctx.coding.inter.mvtab),
    .hit     (mvdata_hit),
    .length  (mvdata_length),
    .more    (mvdata_more),
    .escape  (mvdata_escape),
    .intra   (mvdata_intra),
    .x_class (mvdata_x_class),
    .y_class (mvdata_y_class)
  );

  vc1_cbpcy_inter_table u_cbpcy_inter_table (
    .bits   (window[31:18]),
    .select (ctx.coding.inter.cbptab),
    .hit    (cbpcy_inter_hit),
    .length (cbpcy_inter_length),
    .value  (cbpcy_inter_value)
  );

  // Transform tables by PQUANT: below 5, 5 to 12, 13 and above
  assign transform_rate = (pquant < 5'd5) ? 2'd0 : ((pquant < 5'd13) ? 2'd1 : 2'd2);

  vc1_ttmb_table u_ttmb_table (
    .bits   (window[31:20]),
    .select (transform_rate),
    .hit    (ttmb_hit),
    .length (ttmb_length),
    .value  (ttmb_value)
  );

  vc1_ttblk_table u_ttblk_table (
    .bits   (window[31:27]),
    .select (transform_rate),
    .hit    (ttblk_hit),
    .length (ttblk_length),
    .value  (ttblk_value)
  );

  vc1_subblkpat_table u_subblkpat_table (
    .bits   (window[31:26]),
    .select (transform_rate),
    .hit    (subblkpat_hit),
    .length (subblkpat_length),
    .value  (subblkpat_value)
  );

  // Every coefficient code outside escape mode 3 is followed by its sign bit
  logic [5:0] ac_signed_length;

  assign ac_signed_length = {1'b0, ac_length} + 6'd1;

  // Bitplane step
  logic [5:0] plane_need;
  logic [5:0] plane_length;
  logic       plane_hit;
  logic [2:0] plane_stage;
  logic [2:0] plane_imode;
  logic [7:0] plane_col;
  logic [7:0] plane_count;
  logic [7:0] plane_remaining;
  logic       plane_done;
  logic       plane_raw;

  vc1_bitplane u_bitplane (
    .stage          (ctx.stage),
    .imode          (ctx.work.header.imode),
    .col            (ctx.sizes.plane_col),
    .count          (ctx.work.header.count),
    .remaining      (ctx.work.header.remaining),
    .width          (ctx.width),
    .height         (pic_height),
    .area           (product_b[13:0]),
    .bits           (window[31:19]),
    .need           (plane_need),
    .length         (plane_length),
    .hit            (plane_hit),
    .next_stage     (plane_stage),
    .next_imode     (plane_imode),
    .next_col       (plane_col),
    .next_count     (plane_count),
    .next_remaining (plane_remaining),
    .done           (plane_done),
    .raw            (plane_raw)
  );

  // Short codes of the headers
  logic [1:0] code012_value;
  logic [5:0] code012_length;
  logic [5:0] range_length;
  logic [2:0] mvmode_value;
  logic [5:0] mvmode_length;
  logic [1:0] mvmode2_value;
  logic [5:0] mvmode2_length;
  logic       mvmode_mixed;
  logic       mvmode2_mixed;
  logic       mvmode_halfpel;
  logic       mvmode2_halfpel;
  logic [1:0] ptype_value;
  logic       ptype_skipped;
  logic [5:0] ptype_length;
  logic [5:0] refdist_length;
  logic       refdist_bad;
  logic [5:0] bfraction_length;
  logic       bfraction_bad;
  logic [1:0] icfield_value;
  logic [5:0] icfield_length;

  always_comb begin
    casez (window[31:30])
      2'b0?: begin
        code012_value = 2'd0;
        code012_length = 6'd1;
      end
      2'b10: begin
        code012_value = 2'd1;
        code012_length = 6'd2;
      end
      default: begin
        code012_value = 2'd2;
        code012_length = 6'd2;
      end
    endcase

    casez (window[31:29])
      3'b0??: range_length = 6'd1;
      3'b10?: range_length = 6'd2;
      default: range_length = 6'd3;
    endcase

    casez (window[31:28])
      4'b1???: begin
        mvmode_value = 3'd0;
        mvmode_length = 6'd1;
      end
      4'b01??: begin
        mvmode_value = 3'd1;
        mvmode_length = 6'd2;
      end
      4'b001?: begin
        mvmode_value = 3'd2;
        mvmode_length = 6'd3;
      end
      4'b0001: begin
        mvmode_value = 3'd3;
        mvmode_length = 6'd4;
      end
      default: begin
        mvmode_value = 3'd4;
        mvmode_length = 6'd4;
      end
    endcase

    casez (window[31:29])
      3'b1??: begin
        mvmode2_value = 2'd0;
        mvmode2_length = 6'd1;
      end
      3'b01?: begin
        mvmode2_value = 2'd1;
        mvmode2_length = 6'd2;
      end
      3'b001: begin
        mvmode2_value = 2'd2;
        mvmode2_length = 6'd3;
      end
      default: begin
        mvmode2_value = 2'd3;
        mvmode2_length = 6'd3;
      end
    endcase

    casez (window[31:28])
      4'b0???: begin
        ptype_value = TYPE_P;
        ptype_skipped = 1'b0;
        ptype_length = 6'd1;
      end
      4'b10??: begin
        ptype_value = TYPE_B;
        ptype_skipped = 1'b0;
        ptype_length = 6'd2;
      end
      4'b110?: begin
        ptype_value = TYPE_I;
        ptype_skipped = 1'b0;
        ptype_length = 6'd3;
      end
      4'b1110: begin
        ptype_value = TYPE_BI;
        ptype_skipped = 1'b0;
        ptype_length = 6'd4;
      end
      default: begin
        ptype_value = TYPE_P;
        ptype_skipped = 1'b1;
        ptype_length = 6'd4;
      end
    endcase

    casez (window[31:30])
      2'b1?: begin
        icfield_value = 2'd3;
        icfield_length = 6'd1;
      end
      2'b01: begin
        icfield_value = 2'd2;
        icfield_length = 6'd2;
      end
      default: begin
        icfield_value = 2'd1;
        icfield_length = 6'd2;
      end
    endcase
  end

  // Mixed motion vector mode sits at a different code in the low-rate table
  assign mvmode_mixed = (pquant > 5'd12) ? (mvmode_value == 3'd4) : (mvmode_value == 3'd1);
  assign mvmode2_mixed = (pquant > 5'd12) ? (mvmode2_value == 2'd3) : (mvmode2_value == 2'd1);

  // Half-pel modes, 1MV half-pel and 1MV half-pel bilinear
  assign mvmode_halfpel = (mvmode_value == 3'd2) ||
                          ((pquant > 5'd12) ? (mvmode_value == 3'd0) : (mvmode_value == 3'd4));
  assign mvmode2_halfpel = (mvmode2_value == 2'd2) ||
                           ((pquant > 5'd12) ? (mvmode2_value == 2'd0) : (mvmode2_value == 2'd3));

  // REFDIST escape: 11, then up to fourteen 1 bits ended by a 0
  always_comb begin
    refdist_bad = 1'b0;
    refdist_length = 6'd2;
    if (window[31:30] == 2'b11) begin
      refdist_bad = 1'b1;
      refdist_length = 6'd16;
      for (int i = 0; i < 14; i++) begin
        if (refdist_bad && !window[29 - i]) begin
          refdist_bad = 1'b0;
          refdist_length = 6'(3 + i);
        end
      end
    end
  end

  assign bfraction_length = (window[31:29] == 3'b111) ? 6'd7 : 6'd3;
  assign bfraction_bad = window[31:26] == 6'b111111;

  // Escape mode 3 sizes after the LAST bit
  logic [3:0] level_size_code;
  logic [2:0] level_size_length;
  logic [1:0] run_size_code;
  logic [5:0] size_length;
  logic       conservative;
  logic       level_found;

  assign conservative = (pquant < 5'd8) || ctx.dquantfrm;

  always_comb begin
    level_found = 1'b0;
    if (conservative) begin
      if (window[30:28] != 3'd0) begin
        level_size_code = {1'b0, window[30:28]};
        level_size_length = 3'd3;
      end else begin
        level_size_code = {2'b10, window[27:26]};
        level_size_length = 3'd5;
      end
    end else begin
      level_size_code = 4'd8;
      level_size_length = 3'd6;
      for (int i = 0; i < 6; i++) begin
        if (!level_found && window[30 - i]) begin
          level_found = 1'b1;
          level_size_code = 4'(2 + i);
          level_size_length = 3'(1 + i);
        end
      end
    end

    case (level_size_length)
      3'd1: run_size_code = window[29:28];
      3'd2: run_size_code = window[28:27];
      3'd3: run_size_code = window[27:26];
      3'd4: run_size_code = window[26:25];
      3'd5: run_size_code = window[25:24];
      default: run_size_code = window[24:23];
    endcase
    size_length = 6'd1 + 6'(level_size_length) + 6'd2;
  end

  // Escape mode 3 body: LAST unless already read, run, sign and level
  logic [4:0]  escape3_offset;
  logic [5:0]  escape3_run_bits;
  logic [5:0]  escape3_length;
  logic [31:0] escape3_shifted;
  logic [31:0] level_shifted;
  logic [5:0]  escape3_run;
  logic        escape3_level_zero;

  assign escape3_offset = ctx.escape_mode[1] ? 5'd0 : 5'd1;
  assign escape3_run_bits = 6'd3 + 6'(ctx.sizes.escape.run_size);
  assign escape3_length = 6'(escape3_offset) + escape3_run_bits + 6'd1 + 6'(ctx.sizes.escape.level_size);
  assign escape3_shifted = window << escape3_offset;
  assign escape3_run = 6'(escape3_shifted >> (6'd32 - escape3_run_bits));
  assign level_shifted = escape3_shifted << (escape3_run_bits + 6'd1);
  assign escape3_level_zero = (level_shifted >> (6'd32 - 6'(ctx.sizes.escape.level_size))) == 32'd0;

  // DC differential extra bits
  logic [5:0] dc_extra_length;
  logic [5:0] dc_bits;

  assign dc_bits = (ctx.mquant == 5'd1) ? 6'd2 : ((ctx.mquant == 5'd2) ? 6'd1 : 6'd0);
  assign dc_extra_length = dc_bits + (ctx.escape_mode[0] ? 6'd9 : 6'd1);

  // Fixed-length groups whose size follows the stored parameters
  logic [5:0] qflags_length;
  logic [5:0] tables_length;
  logic [5:0] entry_tail_length;
  logic [5:0] entry_range_offset;

  assign qflags_length = 6'(ctx.pqindex <= 5'd8) + 6'(ctx.quantizer == 2'd1) + (ctx.postprocflag ? 6'd2 : 6'd0);

  always_comb begin
    if (ctx.fcm == FCM_PROGRESSIVE) begin
      tables_length = 6'd4;
    end else if (ctx.fcm == FCM_FRAME) begin
      tables_length = (ctx.ptype == TYPE_B || ctx.work.header.value[2]) ? 6'd11 : 6'd9;
    end else if (ctx.ptype == TYPE_B) begin
      tables_length = ctx.work.header.value[0] ? 6'd11 : 6'd9;
    end else begin
      tables_length = 6'd8 + 6'(ctx.work.header.value[1]) + (ctx.work.header.value[0] ? 6'd2 : 6'd0);
    end
  end

  assign entry_range_offset = 6'(ctx.extended_mv) + (window[31 - 32'(ctx.extended_mv)] ? 6'd4 : 6'd1);
  assign entry_tail_length = entry_range_offset + (window[31 - 32'(entry_range_offset)] ? 6'd4 : 6'd1);

  // Element of the current phase
  logic [5:0] element_need;
  logic [5:0] element_length;
  logic       element_hit;
  logic       element_plane;

  always_comb begin
    element_need = 6'd0;
    element_length = 6'd0;
    element_hit = 1'b1;
    element_plane = 1'b0;
    case (ctx.phase)
      PH_SKIP: begin
        element_need = 6'd1;
        element_length = window_bits;
      end
      PH_SEQ_A: begin
        element_need = 6'd16;
        element_length = 6'd16;
      end
      PH_SEQ_B: begin
        element_need = 6'd31;
        element_length = 6'd31;
      end
      PH_SEQ_DISPLAY: begin
        element_need = 6'd29;
        element_length = 6'd29;
      end
      PH_SEQ_ASPECT: begin
        element_need = 6'd20;
        element_length = (window[31:28] == 4'd15) ? 6'd20 : 6'd4;
      end
      PH_SEQ_RATE: begin
        element_need = 6'd18;
        element_length = !window[31] ? 6'd1 : (!window[30] ? 6'd14 : 6'd18);
      end
      PH_SEQ_COLOR: begin
        element_need = 6'd25;
        element_length = window[31] ? 6'd25 : 6'd1;
      end
      PH_SEQ_HRD: begin
        element_need = 6'd14;
        element_length = window[31] ? 6'd14 : 6'd1;
      end
      PH_SEQ_BUCKET, PH_PANSCAN_WINDOW: begin
        element_need = 6'd32;
        element_length = 6'd32;
      end
      PH_ENTRY_A: begin
        element_need = 6'd13;
        element_length = 6'd13;
      end
      PH_ENTRY_HRD, PH_TFCNTR: begin
        element_need = 6'd8;
        element_length = 6'd8;
      end
      PH_ENTRY_SIZE: begin
        element_need = 6'd25;
        element_length = window[31] ? 6'd25 : 6'd1;
      end
      PH_ENTRY_TAIL: begin
        element_need = 6'd9;
        element_length = entry_tail_length;
      end
      PH_FCM, PH_CONDOVER, PH_TRANSACFRM, PH_TRANSACFRM2: begin
        element_need = 6'd2;
        element_length = code012_length;
      end
      PH_PTYPE: begin
        if (ctx.fcm == FCM_FIELD) begin
          element_need = 6'd3;
          element_length = 6'd3;
        end else begin
          element_need = 6'd4;
          element_length = ptype_length;
        end
      end
      PH_PULLDOWN, PH_FOURMV: begin
        element_need = 6'd2;
        element_length = 6'd2;
      end
      PH_PANSCAN, PH_INTERP, PH_BMVMODE1, PH_BINTCOMP, PH_TRANSDCTAB, PH_DQFRM,
      PH_FIELDTX, PH_ACPRED, PH_OVERFLAG: begin
        element_need = 6'd1;
        element_length = 6'd1;
      end
      PH_RNDCTRL: begin
        element_need = ctx.interlace ? 6'd2 : 6'd1;
        element_length = element_need;
      end
      PH_REFDIST: begin
        element_need = 6'd16;
        element_length = refdist_length;
      end
      PH_BFRACTION: begin
        element_need = 6'd7;
        element_length = bfraction_length;
      end
      PH_PQINDEX: begin
        element_need = 6'd5;
        element_length = 6'd5;
      end
      PH_QFLAGS: begin
        element_need = qflags_length;
        element_length = qflags_length;
      end
      PH_NUMREF: begin
        element_need = 6'd2;
        element_length = window[31] ? 6'd1 : 6'd2;
      end
      PH_MVRANGE, PH_DMVRANGE: begin
        element_need = 6'd3;
        element_length = range_length;
      end
      PH_LUMA: begin
        element_need = 6'd12;
        element_length = 6'd12;
      end
      PH_MVMODE: begin
        element_need = 6'd4;
        element_length = mvmode_length;
      end
      PH_MVMODE2, PH_BMVMODE: begin
        element_need = 6'd3;
        element_length = mvmode2_length;
      end
      PH_ICFIELD: begin
        element_need = 6'd2;
        element_length = icfield_length;
      end
      PH_TABLES: begin
        element_need = tables_length;
        element_length = tables_length;
      end
      PH_DQPROFILE: begin
        element_need = 6'd4;
        case (window[31:30])
          2'd0: element_length = 6'd2;
          2'd3: element_length = 6'd3;
          default: element_length = 6'd4;
        endcase
      end
      PH_PQDIFF: begin
        element_need = 6'd8;
        element_length = (window[31:29] == 3'd7) ? 6'd8 : 6'd3;
      end
      PH_TTMB: begin
        element_need = 6'd3;
        element_length = window[31] ? 6'd3 : 6'd1;
      end
      PH_BP_FIELDTX, PH_BP_ACPRED, PH_BP_OVERFLAGS, PH_BP_MVTYPE, PH_BP_SKIP, PH_BP_DIRECT,
      PH_BP_FORWARD: begin
        element_need = plane_need;
        element_length = plane_length;
        element_hit = plane_hit;
        element_plane = 1'b1;
      end
      PH_FIRST_SLICE: begin
        element_need = 6'd8;
        element_length = 6'd0;
      end
      PH_SLICE_ADDR: begin
        element_need = 6'd10;
        element_length = 6'd10;
      end
      PH_CBPCY: begin
        if (intra) begin
          element_need = 6'd13;
          element_length = {2'd0, cbpcy_length};
          element_hit = cbpcy_hit;
        end else begin
          element_need = 6'd14;
          element_length = {2'd0, cbpcy_inter_length};
          element_hit = cbpcy_inter_hit;
        end
      end
      PH_MB_FLAGS: begin
        element_need = (ctx.ptype == TYPE_B) ? 6'd2 : 6'd1;
        element_length = element_need;
      end
      PH_MVDATA: begin
        element_need = 6'd15;
        element_length = {2'd0, mvdata_length};
        element_hit = mvdata_hit;
      end
      PH_MV_BITS: begin
        element_need = {1'b0, ctx.work.block.vector_bits};
        element_length = element_need;
      end
      PH_BMVTYPE, PH_HALVES: begin
        element_need = 6'd2;
        element_length = window[31] ? 6'd2 : 6'd1;
      end
      PH_MB_TTMB: begin
        element_need = 6'd12;
        element_length = {2'd0, ttmb_length};
        element_hit = ttmb_hit;
      end
      PH_TTBLK: begin
        element_need = 6'd5;
        element_length = {3'd0, ttblk_length};
        element_hit = ttblk_hit;
      end
      PH_SUBBLKPAT: begin
        element_need = 6'd6;
        element_length = {3'd0, subblkpat_length};
        element_hit = subblkpat_hit;
      end
      PH_MQUANT: begin
        if (ctx.dqedge[1]) begin
          element_need = 6'd1;
          element_length = 6'd1;
        end else begin
          element_need = 6'd8;
          element_length = (window[31:29] == 3'd7) ? 6'd8 : 6'd3;
        end
      end
      PH_DC: begin
        element_need = 6'd26;
        element_length = {1'b0, dc_length};
        element_hit = dc_hit;
      end
      PH_DC_EXTRA: begin
        element_need = dc_extra_length;
        element_length = dc_extra_length;
      end
      PH_AC: begin
        element_need = 6'd24;
        element_hit = ac_hit;
        if (ac_escape) begin
          element_length = {1'b0, escape_length} + (window[5'd31 - escape_length] ? 6'd1 : 6'd2);
        end else begin
          element_length = ac_signed_length;
        end
      end
      PH_AC_SECOND: begin
        element_need = 6'd24;
        element_length = ac_signed_length;
        element_hit = ac_hit;
      end
      PH_ESCAPE3: begin
        if (ctx.sizes.escape.valid) begin
          element_need = escape3_length;
          element_length = escape3_length;
        end else begin
          element_need = 6'd9;
          element_length = size_length;
        end
      end
      default: begin
        element_need = 6'd0;
        element_length = 6'd0;
      end
    endcase
  end

  // Step control
  logic transient;
  logic emulation_now;
  logic service;
  logic enough;
  logic idle_empty;
  logic element_short;
  logic element_bad;

  assign transient = ctx.phase[6];
  assign emulation_now = emulation_pending && !start_pending && !window_final;
  assign service = !transient && (discontinuity_pending || start_pending || emulation_now);
  assign enough = window_bits >= element_need;
  assign idle_empty = (ctx.phase == PH_SKIP) && (window_bits == 6'd0);
  assign element_short = window_final && (element_hit ? (element_length > window_bits) : !enough);
  assign element_bad = !element_hit && !element_short;

  assign step = active && !output_busy && (service || transient || ((enough || window_final) && !idle_empty));
  assign need_bits = (service || transient) ? 6'd0 : element_need;
  assign consume = (service || transient || element_short || element_bad) ? 6'd0 : element_length;
  assign unit_done = ctx.phase == PH_SKIP;

  // Products for map ranges and addresses
  logic [8:0]  first_row;
  logic [8:0]  product_a_row;
  logic [8:0]  product_b_row;
  logic [7:0]  field_height;

  assign field_height = 8'((9'(ctx.height) + 9'd1) >> 1);
  assign first_row = {1'b0, ctx.row} + {8'd0, ctx.pending_parsed};

  always_comb begin
    case (ctx.phase)
      PH_SLICE_CHECK: product_a_row = ctx.work.header.value;
      PH_RESOLVE_CLEAR: product_a_row = first_row;
      default: product_a_row = {1'b0, ctx.row};
    endcase
    case (ctx.phase)
      PH_RESOLVE_CLEAR: product_b_row = end_row + 9'd1;
      PH_SKIPPED_CLEAR, PH_BP_FIELDTX, PH_BP_ACPRED, PH_BP_OVERFLAGS, PH_BP_MVTYPE, PH_BP_SKIP, PH_BP_DIRECT,
      PH_BP_FORWARD: product_b_row = {1'b0, pic_height};
      default: product_b_row = {1'b0, ctx.row} + 9'd1;
    endcase
  end

  assign product_a = product_a_row * ctx.width;
  assign product_b = product_b_row * ctx.width;

  // Fault address at the engine's position; SLICE_CHECK reports its own. The row product is formed
  // apart from the phase-selected one, so that the phase decode stays off the error address path.
  assign row_product = {1'b0, ctx.row} * ctx.width;
  assign mb_address = row_product + {9'd0, ctx.col};
  assign fault_address = (ctx.at_slice && mb_address < 17'd8191) ? mb_address[12:0] : NO_ADDRESS;

  // MVDATA extra bits, by the size class of each component or for the long form
  function automatic logic [4:0] class_bits(input logic [2:0] size_class, input logic halfpel);
    case (size_class)
      3'd1: return 5'd2;
      3'd2: return 5'd3;
      3'd3: return 5'd4;
      3'd4: return 5'd5;
      3'd5: return halfpel ? 5'd7 : 5'd8;
      default: return 5'd0;
    endcase
  endfunction

  logic [4:0] long_bits;
  logic [4:0] vector_bits;

  always_comb begin
    case (ctx.coding.inter.mvrange)
      2'd0: long_bits = 5'd17;
      2'd1: long_bits = 5'd19;
      2'd2: long_bits = 5'd22;
      default: long_bits = 5'd24;
    endcase
    if (ctx.coding.inter.halfpel) begin
      long_bits = long_bits - 5'd2;
    end
    if (mvdata_intra) begin
      vector_bits = 5'd0;
    end else if (mvdata_escape) begin
      vector_bits = long_bits;
    end else begin
      vector_bits = class_bits(mvdata_x_class, ctx.coding.inter.halfpel) +
                    class_bits(mvdata_y_class, ctx.coding.inter.halfpel);
    end
  end

  // Element after a motion vector
  logic       quant_all;
  logic       vector_intra;
  logic       vector_more;
  logic       vector_end;
  logic [7:0] vector_phase;
  logic [7:0] transform_phase;
  logic       blocks_follow;

  assign quant_all = ctx.dquantfrm && (ctx.dqprofile == DQPROFILE_ALL);
  assign vector_intra = (ctx.phase == PH_MVDATA) ? mvdata_intra : ctx.work.block.intra;
  assign vector_more = (ctx.phase == PH_MVDATA) ? mvdata_more : ctx.work.block.more;

  // An inter macroblock without TTMB goes straight to its first coded block
  assign transform_phase = ctx.work.block.intra ? PH_MB_QUANT : PH_MB_TTMB;
  assign blocks_follow = !ctx.work.block.intra && !ctx.coding.inter.ttmb_per_mb;

  // The second MVDATA of an interpolated B macroblock ends it when no coefficients follow, even when intra
  always_comb begin
    vector_end = 1'b0;
    vector_phase = PH_CBPCY;
    if (ctx.ptype == TYPE_B && !ctx.work.block.second_vector && !vector_intra) begin
      vector_phase = PH_BMVTYPE;
    end else if (!vector_more && (ctx.work.block.second_vector || !vector_intra)) begin
      vector_end = 1'b1;
    end else if (!vector_more) begin
      vector_phase = quant_all ? PH_MQUANT : PH_ACPRED;
    end else if (vector_intra) begin
      vector_phase = PH_ACPRED;
    end
  end

  // Coded halves of each transform type
  function automatic logic [3:0] type_parts(input logic [2:0] transform);
    case (transform)
      TT_8X4_BOTTOM, TT_4X8_RIGHT: return 4'b0100;
      TT_8X4, TT_4X8: return 4'b1100;
      default: return 4'b1000;
    endcase
  endfunction

  // Next coded block of an inter macroblock, and where its transform type comes from. The last
  // header element of the macroblock looks from block 0, with the pattern or TTMB that it reads
  // itself, and the end of a block looks from the block after it.
  logic       entry_first;
  logic [5:0] entry_cbpcy;
  logic [2:0] entry_ttmb;
  logic [2:0] block_search;
  logic       next_block_found;
  logic [2:0] next_block;
  logic [2:0] block_transform;
  logic       block_ttblk;
  logic       block_halves;
  logic [3:0] parts_left;
  logic [7:0] position_limit;

  assign entry_first = (ctx.phase == PH_CBPCY) || (ctx.phase == PH_MQUANT) || (ctx.phase == PH_MB_TTMB);
  assign entry_cbpcy = (ctx.phase == PH_CBPCY) ? cbpcy_inter_value : ctx.cbpcy;
  assign entry_ttmb = (ctx.phase == PH_MB_TTMB) ? ttmb_value[2:0] : ctx.work.block.ttmb;
  assign block_search = entry_first ? 3'd0 : ctx.stage + 3'd1;

  always_comb begin
    next_block_found = 1'b0;
    next_block = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (3'(k) >= block_search && entry_cbpcy[5 - k]) begin
        next_block_found = 1'b1;
        next_block = 3'(k);
      end
    end
  end

  always_comb begin
    block_ttblk = 1'b0;
    if (!ctx.coding.inter.ttmb_per_mb) begin
      block_halves = 1'b1;
      case (ctx.coding.inter.ttfrm)
        2'd0: block_transform = TT_8X8;
        2'd1: block_transform = TT_8X4;
        2'd2: block_transform = TT_4X8;
        default: block_transform = TT_4X4;
      endcase
    end else begin
      block_transform = entry_ttmb;
      block_ttblk = ctx.work.block.block_level && !entry_first;
      block_halves = !ctx.work.block.block_level && !entry_first;
    end
  end

  always_comb begin
    parts_left = ctx.work.block.parts;
    if (ctx.work.block.parts[3]) begin
      parts_left[3] = 1'b0;
    end else if (ctx.work.block.parts[2]) begin
      parts_left[2] = 1'b0;
    end else if (ctx.work.block.parts[1]) begin
      parts_left[1] = 1'b0;
    end else begin
      parts_left[0] = 1'b0;
    end
  end

  always_comb begin
    if (!inter_block || ctx.work.block.transform == TT_8X8) begin
      position_limit = 8'd63;
    end else if (ctx.work.block.transform == TT_4X4) begin
      position_limit = 8'd15;
    end else begin
      position_limit = 8'd31;
    end
  end

  // Field types of an FPTYPE value
  function automatic logic [1:0] field_type(input logic [2:0] fptype, input logic second);
    logic [1:0] result;
    if (!second) begin
      case (fptype)
        3'd0, 3'd1: result = TYPE_I;
        3'd2, 3'd3: result = TYPE_P;
        3'd4, 3'd5: result = TYPE_B;
        default: result = TYPE_BI;
      endcase
    end else begin
      case (fptype)
        3'd0, 3'd2: result = TYPE_I;
        3'd1, 3'd3: result = TYPE_P;
        3'd4, 3'd6: result = TYPE_B;
        default: result = TYPE_BI;
      endcase
    end
    return result;
  endfunction

  function automatic logic is_plane_phase(input logic [7:0] phase);
    return (phase >= PH_BP_FIELDTX) && (phase <= PH_BP_FORWARD);
  endfunction

  function automatic logic is_macroblock_phase(input logic [7:0] phase);
    return ((phase >= PH_FIELDTX) && (phase <= PH_ESCAPE3)) || ((phase >= PH_MB_FLAGS) && (phase <= PH_HALVES));
  endfunction

  // Parse step
  logic        fault;
  logic [5:0]  fault_code;
  logic        fault_at_value;
  logic        fault_above_slice;
  logic        advance;
  logic [8:0]  slice_address;
  logic [7:0]  coefficient_run;
  logic        coefficient_last;
  logic        coefficient;
  logic        block_coded;
  logic        block_end;
  logic        header_end;
  logic        macroblock_end;
  logic        enter_block;
  logic        picture_unit;
  logic [1:0]  new_fcm;
  logic [1:0]  new_type;
  logic        c0;
  logic        c1;
  logic        c2;
  logic        c3;
  logic        on_edge;
  logic [5:0]  quant_sum;
  logic        reserved_code;
  logic [16:0] value_address;

  assign advance = step && !service && !transient && !element_short && !element_bad;
  assign slice_address = ctx.work.header.value;
  assign value_address = product_a;
  assign picture_unit = (ctx.unit_kind == KIND_FRAME) || (ctx.unit_kind == KIND_FIELD) || (ctx.unit_kind == KIND_SLICE);

  // P and B pictures take the coded block pattern without prediction
  logic [5:0] cbpcy_at_stage;

  assign cbpcy_at_stage = ctx.cbpcy << ctx.stage;

  always_comb begin
    if (!intra) begin
      block_coded = cbpcy_at_stage[5];
    end else if (ctx.stage[2]) begin
      block_coded = ctx.stage[0] ? ctx.cbpcy[0] : ctx.cbpcy[1];
    end else begin
      block_coded = ctx.coded[ctx.stage[1:0]];
    end
  end

  assign reserved_code = !((unit_code >= 8'h0A && unit_code <= 8'h0F) || (unit_code >= 8'h1B && unit_code <= 8'h1F));

  // Intra coded block pattern with the row above taken as not coded
  assign c0 = cbpcy_value[5] ^ ctx.left_coded[0];
  assign c1 = cbpcy_value[4] ^ c0;
  assign c2 = cbpcy_value[3] ^ ((ctx.left_coded[0] == c0) ? ctx.left_coded[1] : c0);
  assign c3 = cbpcy_value[2] ^ ((c0 == c1) ? c2 : c1);

  // Edge macroblocks that take ALTPQUANT
  always_comb begin
    logic left_edge;
    logic top_edge;
    logic right_edge;
    logic bottom_edge;
    left_edge = ctx.col == 8'd0;
    top_edge = ctx.row == 8'd0;
    right_edge = ctx.col == ctx.width - 8'd1;
    bottom_edge = ctx.row == pic_height - 8'd1;
    case (ctx.dqprofile)
      2'd0: on_edge = left_edge || top_edge || right_edge || bottom_edge;
      2'd1: begin
        case (ctx.dqedge)
          2'd0: on_edge = left_edge || top_edge;
          2'd1: on_edge = top_edge || right_edge;
          2'd2: on_edge = right_edge || bottom_edge;
          default: on_edge = bottom_edge || left_edge;
        endcase
      end
      2'd2: begin
        case (ctx.dqedge)
          2'd0: on_edge = left_edge;
          2'd1: on_edge = top_edge;
          2'd2: on_edge = right_edge;
          default: on_edge = bottom_edge;
        endcase
      end
      default: on_edge = 1'b0;
    endcase
  end

  always_comb begin
    next_ctx = ctx;
    next_start_pending = start_pending;
    next_discontinuity_pending = discontinuity_pending;
    next_emulation_pending = emulation_pending;
    next_emulation_new = emulation_new;
    next_resume = resume;
    next_end_row = end_row;
    next_header_flag = header_flag;
    next_err_valid = err_valid_q && !err_ready;
    next_err = err_q;
    next_map_valid = map_valid_q && !map_ready;
    next_map = map_q;
    fault = 1'b0;
    fault_code = ERR_NONE;
    fault_at_value = 1'b0;
    fault_above_slice = 1'b0;
    coefficient = 1'b0;
    coefficient_run = 8'd0;
    coefficient_last = 1'b0;
    block_end = 1'b0;
    macroblock_end = 1'b0;
    enter_block = 1'b0;
    header_end = 1'b0;
    new_fcm = code012_value;
    new_type = TYPE_P;
    quant_sum = 6'd0;

    if (step && service) begin
      if (discontinuity_pending) begin
        // End the unit in progress without a record
        next_discontinuity_pending = 1'b0;
        if (ctx.header_open && (ctx.unit_kind == KIND_FRAME || ctx.unit_kind == KIND_FIELD)) begin
          next_ctx.pic_state = PIC_REJECTED;
        end
        if (ctx.header_open && picture_unit) begin
          next_ctx.coding.inter.mb_layer = 1'b0;
        end
        if (is_macroblock_phase(ctx.phase) && ctx.at_slice && ctx.col != 8'd0 && ctx.region_open) begin
          next_map_valid = 1'b1;
          next_map = '{op: MAP_CLEAR, first: product_a[12:0], last: 13'(product_a + 17'(ctx.col) - 17'd1), flags: 3'd0};
        end
        next_ctx.header_open = 1'b0;
        next_ctx.slice_ok = 1'b0;
        next_ctx.unit_failed = 1'b1;
        next_end_row = {1'b0, ctx.row};
        next_resume = PH_DISC_FLAG;
        next_ctx.phase = PH_RESOLVE_FLAG;
      end else if (start_pending) begin
        // Close the previous unit and classify the new one
        next_start_pending = 1'b0;
        next_emulation_new = emulation_pending;
        next_emulation_pending = 1'b0;
        if (ctx.slice_ok) begin
          next_ctx.pending_whole = 1'b1;
          next_ctx.pending_parsed = ctx.slice_parsed;
        end
        next_ctx.slice_ok = 1'b0;
        next_ctx.at_slice = 1'b0;
        next_ctx.header_open = 1'b0;
        next_ctx.unit_failed = 1'b0;
        case (unit_code)
          8'h0A: next_ctx.unit_kind = KIND_END;
          8'h0B: next_ctx.unit_kind = KIND_SLICE;
          8'h0C: next_ctx.unit_kind = KIND_FIELD;
          8'h0D: next_ctx.unit_kind = KIND_FRAME;
          8'h0E: next_ctx.unit_kind = KIND_ENTRY;
          8'h0F: next_ctx.unit_kind = KIND_SEQUENCE;
          default: next_ctx.unit_kind = KIND_USER;
        endcase
        next_ctx.phase = PH_UNIT;
      end else begin
        // Emulation fault in the unit in progress
        next_emulation_pending = 1'b0;
        if (!ctx.unit_failed && ctx.unit_kind != KIND_NONE) begin
          fault = 1'b1;
          fault_code = ERR_EMULATION;
        end
      end
    end else if (step && transient) begin
      case (ctx.phase)
        PH_UNIT: begin
          if (ctx.unit_kind == KIND_USER) begin
            if (reserved_code) begin
              fault = 1'b1;
              fault_code = ERR_UNEXPECTED;
            end else if (emulation_new) begin
              fault = 1'b1;
              fault_code = ERR_EMULATION;
            end else begin
              next_ctx.phase = PH_SKIP;
            end
          end else if (ctx.unit_kind == KIND_SLICE) begin
            next_ctx.phase = PH_SLICE_START;
          end else begin
            next_end_row = {1'b0, pic_height} - 9'd1;
            next_resume = PH_CLOSE;
            next_ctx.phase = PH_RESOLVE_FLAG;
          end
        end

        PH_RESOLVE_FLAG: begin
          if (ctx.pending_whole && ctx.region_open && end_row >= first_row && end_row != 9'h1FF) begin
            if (!ctx.partly_sent) begin
              next_map_valid = 1'b1;
              next_map = '{op: MAP_FLAG, first: 13'd0, last: 13'd0, flags: 3'(1 << FLAG_PARTLY_PARSED)};
              next_ctx.partly_sent = 1'b1;
            end
            next_ctx.phase = PH_RESOLVE_CLEAR;
          end else begin
            next_ctx.pending_whole = 1'b0;
            next_ctx.phase = resume;
          end
        end

        PH_RESOLVE_CLEAR: begin
          next_map_valid = 1'b1;
          next_map = '{op: MAP_CLEAR, first: product_a[12:0], last: 13'(product_b - 17'd1), flags: 3'd0};
          next_ctx.pending_whole = 1'b0;
          next_ctx.phase = resume;
        end

        PH_CLOSE: begin
          if (ctx.region_open) begin
            next_map_valid = 1'b1;
            next_map = '{op: MAP_CLOSE, first: 13'd0, last: 13'd0, flags: 3'd0};
            next_ctx.region_open = 1'b0;
          end
          next_ctx.phase = PH_KIND;
        end

        PH_KIND: begin
          case (ctx.unit_kind)
            KIND_END, KIND_SEQUENCE: begin
              next_ctx.seq_state = SEQ_NONE;
              next_ctx.entry_valid = 1'b0;
              next_ctx.pic_state = PIC_NONE;
              next_ctx.field_allowed = 1'b0;
              next_ctx.header_open = ctx.unit_kind == KIND_SEQUENCE;
              next_ctx.phase = (ctx.unit_kind == KIND_SEQUENCE) ? PH_SEQ_A : PH_SKIP;
              if (emulation_new) begin
                fault = 1'b1;
                fault_code = ERR_EMULATION;
              end
            end

            KIND_ENTRY: begin
              next_ctx.entry_valid = 1'b0;
              next_ctx.pic_state = PIC_NONE;
              next_ctx.field_allowed = 1'b0;
              // Skip an entry point of a sequence that is not valid without a record, because the
              // sequence header fault or the NO_SEQUENCE of the next frame already reports it
              if (ctx.seq_state == SEQ_NONE) begin
                next_ctx.unit_failed = 1'b1;
                next_ctx.phase = PH_SKIP;
              end else if (emulation_new) begin
                fault = 1'b1;
                fault_code = ERR_EMULATION;
              end else begin
                next_ctx.header_open = 1'b1;
                next_ctx.phase = PH_ENTRY_A;
              end
            end

            KIND_FRAME: begin
              next_ctx.field_allowed = 1'b0;
              next_ctx.second_field = 1'b0;
              next_ctx.pic_state = PIC_REJECTED;
              if (ctx.seq_state == SEQ_NONE) begin
                fault = 1'b1;
                fault_code = ERR_NO_SEQUENCE;
              end else if (ctx.seq_state == SEQ_OVERSIZE) begin
                next_ctx.unit_failed = 1'b1;
                next_ctx.phase = PH_SKIP;
              end else if (!ctx.entry_valid) begin
                fault = 1'b1;
                fault_code = ERR_UNEXPECTED;
              end else begin
                next_ctx.pic_state = PIC_OK;
                next_ctx.header_open = 1'b1;
                next_ctx.row = 8'd0;
                next_ctx.row_empty = 1'b0;

                // Open the region with the frame height, which FCM can still halve
                next_ctx.region_open = 1'b1;
                next_ctx.partly_sent = 1'b0;
                next_ctx.picture = ctx.any_region ? ctx.picture + 8'd1 : 8'd0;
                next_ctx.any_region = 1'b1;
                next_map_valid = 1'b1;
                next_map = '{op: MAP_OPEN, first: {5'd0, ctx.width}, last: {5'd0, ctx.height}, flags: 3'd0};
                if (!ctx.interlace) begin
                  next_ctx.fcm = FCM_PROGRESSIVE;
                  next_ctx.phase = PH_PTYPE;
                end else begin
                  next_ctx.phase = PH_FCM;
                end
                if (emulation_new) begin
                  fault = 1'b1;
                  fault_code = ERR_EMULATION;
                end
              end
            end

            KIND_FIELD: begin
              if (ctx.seq_state == SEQ_OVERSIZE) begin
                next_ctx.pic_state = PIC_REJECTED;
                next_ctx.unit_failed = 1'b1;
                next_ctx.phase = PH_SKIP;
              end else if (!ctx.field_allowed) begin
                next_ctx.pic_state = PIC_REJECTED;
                fault = 1'b1;
                fault_code = ERR_UNEXPECTED;
              end else begin
                next_ctx.field_allowed = 1'b0;
                next_ctx.second_field = 1'b1;
                next_ctx.coding = '0;
                next_ctx.ptype = field_type(ctx.fptype, 1'b1);
                next_ctx.pic_state = PIC_OK;
                next_ctx.header_open = 1'b1;
                next_ctx.row = 8'd0;
                next_ctx.row_empty = 1'b0;
                next_ctx.region_open = 1'b1;
                next_ctx.partly_sent = 1'b0;
                next_ctx.picture = ctx.any_region ? ctx.picture + 8'd1 : 8'd0;
                next_ctx.any_region = 1'b1;
                next_map_valid = 1'b1;
                next_map = '{op: MAP_OPEN, first: {5'd0, ctx.width}, last: {5'd0, field_height}, flags: 3'd0};
                next_ctx.phase = PH_PQINDEX;
                if (emulation_new) begin
                  fault = 1'b1;
                  fault_code = ERR_EMULATION;
                end
              end
            end

            default: begin
              next_ctx.phase = PH_SKIP;
            end
          endcase
        end

        PH_SLICE_START: begin
          if (ctx.seq_state == SEQ_OVERSIZE || ctx.pic_state == PIC_REJECTED) begin
            next_ctx.unit_failed = 1'b1;
            next_ctx.phase = PH_SKIP;
          end else if (ctx.pic_state != PIC_OK) begin
            fault = 1'b1;
            fault_code = ERR_UNEXPECTED;
          end else if (emulation_new) begin
            fault = 1'b1;
            fault_code = ERR_EMULATION;
          end else begin
            next_ctx.phase = PH_SLICE_ADDR;
          end
        end

        PH_SLICE_ROWS: begin
          if (slice_address > {1'b0, ctx.row} && slice_address < {1'b0, pic_height}) begin
            next_end_row = slice_address - 9'd1;
          end else begin
            next_end_row = {1'b0, ctx.row};
          end
          next_resume = PH_SLICE_CHECK;
          next_ctx.phase = PH_RESOLVE_FLAG;
        end

        PH_SLICE_CHECK: begin
          if (slice_address >= {1'b0, pic_height}) begin
            fault = 1'b1;
            fault_code = ERR_SLICE_ORDER;
            fault_above_slice = 1'b1;
          end else if (slice_address < {1'b0, ctx.row}) begin
            if (ctx.region_open) begin
              next_map_valid = 1'b1;
              next_map = '{op: MAP_CLOSE, first: 13'd0, last: 13'd0, flags: 3'(1 << FLAG_END_NOT_SEEN)};
              next_ctx.region_open = 1'b0;
            end
            next_ctx.phase = PH_SLICE_BEGIN;
          end else if (slice_address == {1'b0, ctx.row} && !(ctx.row_empty && slice_address == 9'd0)) begin
            fault = 1'b1;
            fault_code = ERR_MB_ADDRESS;
            fault_at_value = 1'b1;
          end else begin
            next_ctx.phase = PH_SLICE_BEGIN;
          end
        end

        PH_SLICE_BEGIN: begin
          next_ctx.row = slice_address[7:0];
          next_ctx.row_empty = 1'b0;
          next_ctx.slice_ok = 1'b1;
          next_ctx.slice_parsed = 1'b0;
          next_ctx.at_slice = 1'b1;
          next_ctx.sizes.escape.valid = 1'b0;
          next_ctx.col = 8'd0;
          next_ctx.left_coded = 2'd0;
          next_ctx.mquant = pquant;
          next_ctx.stage = 3'd0;
          next_ctx.work = '0;
          next_ctx.cbpcy = 6'd0;
          if (header_flag) begin
            next_ctx.phase = ctx.interlace ? PH_FCM : PH_PTYPE;
          end else if (intra) begin
            next_ctx.phase = (ctx.fcm == FCM_FRAME && ctx.coding.intra.raw_fieldtx) ? PH_FIELDTX : PH_CBPCY;
          end else if (ctx.coding.inter.mb_layer) begin
            next_ctx.phase = PH_MB_FLAGS;
          end else begin
            next_ctx.phase = PH_SKIP;
          end
        end

        PH_DISC_FLAG: begin
          if (ctx.region_open) begin
            next_map_valid = 1'b1;
            next_map = '{op: MAP_FLAG, first: 13'd0, last: 13'd0, flags: 3'(1 << FLAG_DISCONTINUITY)};
          end
          next_ctx.phase = PH_SKIP;
        end

        PH_SKIPPED_CLEAR: begin
          if (ctx.region_open) begin
            next_map_valid = 1'b1;
            next_map = '{op: MAP_CLEAR, first: 13'd0, last: 13'(product_b - 17'd1), flags: 3'd0};
          end
          next_ctx.pic_state = PIC_SKIPPED;
          next_ctx.header_open = 1'b0;
          next_ctx.phase = PH_SKIP;
        end

        PH_MB_QUANT: begin
          if (ctx.dquantfrm && ctx.dqprofile != DQPROFILE_ALL && on_edge) begin
            next_ctx.mquant = ctx.altpquant;
          end
          next_ctx.stage = 3'd0;
          next_ctx.phase = PH_DC;
        end

        default: begin
          next_ctx.phase = PH_SKIP;
        end
      endcase
    end else if (step && (element_short || element_bad)) begin
      fault = 1'b1;
      if (element_plane) begin
        fault_code = ERR_BITPLANE;
      end else if (element_short) begin
        fault_code = ERR_TRUNCATED;
      end else begin
        fault_code = ERR_VLC;
      end
    end else if (advance) begin
      case (ctx.phase)
        // Sequence header
        PH_SEQ_A: begin
          next_ctx.postprocflag = window[16];
          next_ctx.phase = PH_SEQ_B;
          if (window[31:30] != 2'd3 || window[29:27] > 3'd4 || window[26:25] != 2'd1) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PH_SEQ_B: begin
          next_ctx.max_width = window[31:20];
          next_ctx.max_height = window[19:8];
          next_ctx.pulldown_flag = window[7];
          next_ctx.interlace = window[6];
          next_ctx.tfcntrflag = window[5];
          next_ctx.finterpflag = window[4];
          next_ctx.psf = window[2];
          next_ctx.phase = window[1] ? PH_SEQ_DISPLAY : PH_SEQ_HRD;
        end

        PH_SEQ_DISPLAY: begin
          next_ctx.phase = window[3] ? PH_SEQ_ASPECT : PH_SEQ_RATE;
        end

        PH_SEQ_ASPECT: begin
          next_ctx.phase = PH_SEQ_RATE;
          if (window[31:28] == 4'd14) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PH_SEQ_RATE: begin
          next_ctx.phase = PH_SEQ_COLOR;
          if (window[31] && !window[30]) begin
            if (window[29:22] == 8'd0 || window[29:22] > 8'd7 || window[21:18] == 4'd0 || window[21:18] > 4'd2) begin
              fault = 1'b1;
              fault_code = ERR_HEADER_VALUE;
            end
          end
        end

        PH_SEQ_COLOR: begin
          next_ctx.phase = PH_SEQ_HRD;
        end

        PH_SEQ_HRD, PH_SEQ_BUCKET: begin
          if (ctx.phase == PH_SEQ_HRD) begin
            next_ctx.hrd_flag = window[31];
            next_ctx.hrd_buckets = window[31] ? window[30:26] : 5'd0;
            next_ctx.work.header.remaining = window[31] ? {3'd0, window[30:26]} : 8'd0;
          end else begin
            next_ctx.work.header.remaining = ctx.work.header.remaining - 8'd1;
          end
          if (next_ctx.work.header.remaining != 8'd0) begin
            next_ctx.phase = PH_SEQ_BUCKET;
          end else if (seq_oversize) begin
            next_ctx.seq_state = SEQ_OVERSIZE;
            next_ctx.header_open = 1'b0;
            fault = 1'b1;
            fault_code = ERR_OVERSIZE;
          end else begin
            next_ctx.seq_state = SEQ_VALID;
            next_ctx.header_open = 1'b0;
            next_ctx.phase = PH_SKIP;
          end
        end

        // Entry-point header
        PH_ENTRY_A: begin
          next_ctx.panscan_flag = window[29];
          next_ctx.refdist_flag = window[28];
          next_ctx.extended_mv = window[25];
          next_ctx.extended_dmv = 1'b0;
          next_ctx.dquant = window[24:23];
          next_ctx.vstransform = window[22];
          next_ctx.overlap = window[21];
          next_ctx.quantizer = window[20:19];
          next_ctx.work.header.remaining = ctx.hrd_flag ? {3'd0, ctx.hrd_buckets} : 8'd0;
          next_ctx.phase = (ctx.hrd_flag && ctx.hrd_buckets != 5'd0) ? PH_ENTRY_HRD : PH_ENTRY_SIZE;
          if (window[24:23] == 2'd3) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PH_ENTRY_HRD: begin
          next_ctx.work.header.remaining = ctx.work.header.remaining - 8'd1;
          next_ctx.phase = (ctx.work.header.remaining == 8'd1) ? PH_ENTRY_SIZE : PH_ENTRY_HRD;
        end

        PH_ENTRY_SIZE: begin
          if (window[31]) begin
            next_ctx.width = 8'((13'(window[30:19]) + 13'd8) >> 3);
            next_ctx.height = 8'((13'(window[18:7]) + 13'd8) >> 3);
            if (window[30:19] > ctx.max_width || window[18:7] > ctx.max_height) begin
              fault = 1'b1;
              fault_code = ERR_HEADER_VALUE;
            end
          end else begin
            next_ctx.width = seq_width[7:0];
            next_ctx.height = seq_height[7:0];
          end
          next_ctx.phase = PH_ENTRY_TAIL;
        end

        PH_ENTRY_TAIL: begin
          next_ctx.extended_dmv = ctx.extended_mv && window[31];
          next_ctx.entry_valid = 1'b1;
          next_ctx.header_open = 1'b0;
          next_ctx.phase = PH_SKIP;
        end

        // Frame header, also repeated in a slice
        PH_FCM: begin
          next_ctx.phase = PH_PTYPE;
          if (ctx.unit_kind == KIND_FRAME) begin
            next_ctx.fcm = new_fcm;
            if (new_fcm == FCM_FIELD) begin
              next_map_valid = 1'b1;
              next_map = '{op: MAP_FLAG, first: {5'd0, ctx.width}, last: {5'd0, field_height}, flags: 3'd0};
            end
          end else if (new_fcm != ctx.fcm) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        // A repeated header opens once its type is taken over, so that a fault or cut after that
        // point clears mb_layer as in a frame header
        PH_PTYPE: begin
          next_ctx.work.header.value = {((ctx.interlace && !ctx.psf) ? 3'd2 : 3'd1), 6'd0};
          if (ctx.fcm == FCM_FIELD) begin
            next_ctx.coding = '0;
            next_ctx.fptype = window[31:29];
            next_ctx.header_open = 1'b1;
            if (ctx.unit_kind == KIND_FRAME) begin
              next_ctx.field_allowed = 1'b1;
              next_ctx.ptype = field_type(window[31:29], 1'b0);
            end else begin
              next_ctx.ptype = field_type(window[31:29], ctx.second_field);
            end
          end else begin
            // Keep the picture type when a repeated header faults on it, so that the later slices
            // of the picture are still parsed as the frame header gave them
            if (ptype_skipped && ctx.unit_kind != KIND_FRAME) begin
              fault = 1'b1;
              fault_code = ERR_HEADER_VALUE;
            end else begin
              next_ctx.ptype = ptype_value;
              next_ctx.coding = '0;
              next_ctx.header_open = 1'b1;
              next_ctx.coding.inter.mb_layer = (ctx.fcm == FCM_PROGRESSIVE) && !ptype_skipped &&
                                               (ptype_value == TYPE_P || ptype_value == TYPE_B);
            end
            if (ptype_skipped) begin
              next_ctx.work.header.value[5] = 1'b1;
            end
          end
          if (ctx.tfcntrflag) begin
            next_ctx.phase = PH_TFCNTR;
          end else if (ctx.pulldown_flag) begin
            next_ctx.phase = PH_PULLDOWN;
          end else if (ctx.panscan_flag) begin
            next_ctx.phase = PH_PANSCAN;
          end else begin
            next_ctx.phase = next_ctx.work.header.value[5] ? PH_SKIPPED_CLEAR : PH_RNDCTRL;
          end
        end

        PH_TFCNTR: begin
          if (ctx.pulldown_flag) begin
            next_ctx.phase = PH_PULLDOWN;
          end else if (ctx.panscan_flag) begin
            next_ctx.phase = PH_PANSCAN;
          end else begin
            next_ctx.phase = ctx.work.header.value[5] ? PH_SKIPPED_CLEAR : PH_RNDCTRL;
          end
        end

        PH_PULLDOWN: begin
          if (ctx.interlace && !ctx.psf) begin
            next_ctx.work.header.value[8:6] = 3'd2 + {2'd0, window[30]};
          end else begin
            next_ctx.work.header.value[8:6] = 3'd1 + {1'b0, window[31:30]};
          end
          if (ctx.panscan_flag) begin
            next_ctx.phase = PH_PANSCAN;
          end else begin
            next_ctx.phase = ctx.work.header.value[5] ? PH_SKIPPED_CLEAR : PH_RNDCTRL;
          end
        end

        PH_PANSCAN: begin
          next_ctx.work.header.remaining = {4'd0, ctx.work.header.value[8:6], 1'b0};
          if (window[31]) begin
            next_ctx.phase = PH_PANSCAN_WINDOW;
          end else begin
            next_ctx.phase = ctx.work.header.value[5] ? PH_SKIPPED_CLEAR : PH_RNDCTRL;
          end
        end

        PH_PANSCAN_WINDOW: begin
          next_ctx.work.header.remaining = ctx.work.header.remaining - 8'd1;
          if (ctx.work.header.remaining == 8'd1) begin
            next_ctx.phase = ctx.work.header.value[5] ? PH_SKIPPED_CLEAR : PH_RNDCTRL;
          end
        end

        PH_RNDCTRL: begin
          next_ctx.work.header.value = 9'd0;
          if (ctx.fcm == FCM_FIELD) begin
            new_type = field_type(ctx.fptype, 1'b0);
            if (ctx.refdist_flag && (new_type == TYPE_I || new_type == TYPE_P)) begin
              next_ctx.phase = PH_REFDIST;
            end else if (new_type == TYPE_B || new_type == TYPE_BI) begin
              next_ctx.phase = PH_BFRACTION;
            end else begin
              next_ctx.phase = PH_PQINDEX;
            end
          end else if (ctx.fcm == FCM_PROGRESSIVE && ctx.finterpflag) begin
            next_ctx.phase = PH_INTERP;
          end else if (ctx.fcm == FCM_PROGRESSIVE && ctx.ptype == TYPE_B) begin
            next_ctx.phase = PH_BFRACTION;
          end else begin
            next_ctx.phase = PH_PQINDEX;
          end
        end

        PH_REFDIST: begin
          next_ctx.phase = PH_PQINDEX;
          if (refdist_bad) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PH_INTERP: begin
          next_ctx.phase = (ctx.ptype == TYPE_B) ? PH_BFRACTION : PH_PQINDEX;
        end

        PH_BFRACTION: begin
          if (ctx.fcm == FCM_FRAME) begin
            next_ctx.phase = ctx.extended_mv ? PH_MVRANGE : (ctx.extended_dmv ? PH_DMVRANGE : PH_BINTCOMP);
          end else begin
            next_ctx.phase = PH_PQINDEX;
          end
          if (bfraction_bad) begin
            fault = 1'b1;
            fault_code = ERR_HEADER_VALUE;
          end
        end

        PH_PQINDEX: begin
          next_ctx.pqindex = window[31:27];
          next_ctx.dquantfrm = 1'b0;
          next_ctx.phase = PH_QFLAGS;
          if (window[31:27] == 5'd0) begin
            fault = 1'b1;
            fault_code = ERR_QUANT;
          end
        end

        PH_QFLAGS: begin
          case (ctx.ptype)
            TYPE_I, TYPE_BI: begin
              next_ctx.coding.intra.condover = 2'd0;
              next_ctx.coding.intra.raw_fieldtx = 1'b0;
              next_ctx.coding.intra.raw_overflags = 1'b0;
              next_ctx.phase = (ctx.fcm == FCM_FRAME) ? PH_BP_FIELDTX : PH_BP_ACPRED;
            end
            TYPE_P: begin
              if (ctx.fcm == FCM_FIELD) begin
                next_ctx.phase = PH_NUMREF;
              end else if (ctx.extended_mv) begin
                next_ctx.phase = PH_MVRANGE;
              end else if (ctx.interlace && ctx.extended_dmv) begin
                next_ctx.phase = PH_DMVRANGE;
              end else begin
                next_ctx.phase = (ctx.fcm == FCM_FRAME) ? PH_FOURMV : PH_MVMODE;
              end
            end
            default: begin
              if (ctx.fcm == FCM_FRAME) begin
                next_ctx.phase = PH_BFRACTION;
              end else if (ctx.extended_mv) begin
                next_ctx.phase = PH_MVRANGE;
              end else if (ctx.fcm == FCM_FIELD) begin
                next_ctx.phase = ctx.extended_dmv ? PH_DMVRANGE : PH_BMVMODE;
              end else begin
                next_ctx.phase = PH_BMVMODE1;
              end
            end
          endcase
        end

        PH_NUMREF: begin
          next_ctx.work.header.value[1] = window[31];
          if (ctx.extended_mv) begin
            next_ctx.phase = PH_MVRANGE;
          end else begin
            next_ctx.phase = ctx.extended_dmv ? PH_DMVRANGE : PH_MVMODE;
          end
        end

        PH_MVRANGE: begin
          if (ctx.fcm == FCM_PROGRESSIVE) begin
            next_ctx.coding.inter.mvrange = window[31] ? (window[30] ? (window[29] ? 2'd3 : 2'd2) : 2'd1) : 2'd0;
          end
          if (ctx.ptype == TYPE_P) begin
            if (ctx.interlace && ctx.extended_dmv) begin
              next_ctx.phase = PH_DMVRANGE;
            end else begin
              next_ctx.phase = (ctx.fcm == FCM_FRAME) ? PH_FOURMV : PH_MVMODE;
            end
          end else if (ctx.fcm == FCM_FIELD) begin
            next_ctx.phase = ctx.extended_dmv ? PH_DMVRANGE : PH_BMVMODE;
          end else if (ctx.fcm == FCM_FRAME) begin
            next_ctx.phase = ctx.extended_dmv ? PH_DMVRANGE : PH_BINTCOMP;
          end else begin
            next_ctx.phase = PH_BMVMODE1;
          end
        end

        PH_DMVRANGE: begin
          if (ctx.ptype == TYPE_P) begin
            next_ctx.phase = (ctx.fcm == FCM_FRAME) ? PH_FOURMV : PH_MVMODE;
          end else begin
            next_ctx.phase = (ctx.fcm == FCM_FIELD) ? PH_BMVMODE : PH_BINTCOMP;
          end
        end

        PH_FOURMV: begin
          next_ctx.work.header.value[2] = window[31];
          next_ctx.work.header.value[3] = window[30];
          next_ctx.work.header.remaining = 8'd1;
          next_ctx.phase = window[30] ? PH_LUMA : PH_BP_SKIP;
        end

        PH_MVMODE: begin
          next_ctx.work.header.value[0] = mvmode_mixed;
          if (ctx.fcm == FCM_PROGRESSIVE && mvmode_value != 3'd3) begin
            next_ctx.coding.inter.halfpel = mvmode_halfpel;
            if (mvmode_mixed) begin
              next_ctx.coding.inter.mb_layer = 1'b0;
            end
          end
          if (mvmode_value == 3'd3) begin
            next_ctx.phase = PH_MVMODE2;
          end else if (ctx.fcm == FCM_FIELD) begin
            next_ctx.phase = PH_TABLES;
          end else begin
            next_ctx.phase = mvmode_mixed ? PH_BP_MVTYPE : PH_BP_SKIP;
          end
        end

        PH_MVMODE2: begin
          next_ctx.work.header.value[0] = mvmode2_mixed;
          if (ctx.fcm == FCM_PROGRESSIVE) begin
            next_ctx.coding.inter.halfpel = mvmode2_halfpel;
            if (mvmode2_mixed) begin
              next_ctx.coding.inter.mb_layer = 1'b0;
            end
          end
          next_ctx.work.header.remaining = 8'd1;
          next_ctx.phase = (ctx.fcm == FCM_FIELD) ? PH_ICFIELD : PH_LUMA;
        end

        PH_ICFIELD: begin
          next_ctx.work.header.value[5:4] = icfield_value;
          next_ctx.work.header.remaining = (icfield_value == 2'd3) ? 8'd2 : 8'd1;
          next_ctx.phase = PH_LUMA;
        end

        PH_LUMA: begin
          next_ctx.work.header.remaining = ctx.work.header.remaining - 8'd1;
          if (ctx.work.header.remaining == 8'd1) begin
            if (ctx.fcm == FCM_FRAME) begin
              next_ctx.phase = PH_BP_SKIP;
            end else if (ctx.fcm == FCM_FIELD) begin
              next_ctx.phase = PH_TABLES;
            end else begin
              next_ctx.phase = ctx.work.header.value[0] ? PH_BP_MVTYPE : PH_BP_SKIP;
            end
          end
        end

        PH_BMVMODE: begin
          next_ctx.work.header.value[0] = mvmode2_mixed;
          next_ctx.phase = PH_BP_FORWARD;
        end

        PH_BMVMODE1, PH_BINTCOMP: begin
          if (ctx.phase == PH_BMVMODE1) begin
            next_ctx.coding.inter.halfpel = !window[31];
          end
          next_ctx.phase = PH_BP_DIRECT;
        end

        PH_TABLES: begin
          if (ctx.fcm == FCM_PROGRESSIVE) begin
            next_ctx.coding.inter.mvtab = window[31:30];
            next_ctx.coding.inter.cbptab = window[29:28];
          end
          if (ctx.dquant == 2'd0) begin
            next_ctx.phase = ctx.vstransform ? PH_TTMB : PH_TRANSACFRM;
          end else begin
            next_ctx.phase = (ctx.dquant == 2'd2) ? PH_PQDIFF : PH_DQFRM;
          end
        end

        PH_DQFRM, PH_DQPROFILE, PH_PQDIFF: begin
          if (ctx.phase == PH_DQFRM) begin
            next_ctx.dquantfrm = window[31];
            next_ctx.phase = window[31] ? PH_DQPROFILE : PH_TRANSACFRM;
          end else if (ctx.phase == PH_DQPROFILE) begin
            next_ctx.dqprofile = window[31:30];
            next_ctx.dqedge = window[29:28];
            next_ctx.phase = (window[31:30] == DQPROFILE_ALL && !window[29]) ? PH_TRANSACFRM : PH_PQDIFF;
          end else begin
            if (ctx.dquant == 2'd2) begin
              next_ctx.dquantfrm = 1'b1;
              next_ctx.dqprofile = 2'd0;
            end
            quant_sum = 6'(pquant) + 6'(window[31:29]) + 6'd1;
            next_ctx.phase = PH_TRANSACFRM;
            if (window[31:29] == 3'd7) begin
              next_ctx.altpquant = window[28:24];
              if (window[28:24] == 5'd0) begin
                fault = 1'b1;
                fault_code = ERR_QUANT;
              end
            end else begin
              next_ctx.altpquant = quant_sum[4:0];
              if (quant_sum > 6'd31) begin
                fault = 1'b1;
                fault_code = ERR_QUANT;
              end
            end
          end
          // Intra pictures end with VOPDQUANT, the others go on to the transform fields
          if (next_ctx.phase == PH_TRANSACFRM) begin
            if (intra) begin
              next_ctx.phase = PH_SKIP;
              header_end = 1'b1;
            end else if (ctx.vstransform) begin
              next_ctx.phase = PH_TTMB;
            end
          end
        end

        PH_TTMB: begin
          if (ctx.fcm == FCM_PROGRESSIVE) begin
            next_ctx.coding.inter.ttmb_per_mb = !window[31];
            next_ctx.coding.inter.ttfrm = window[31] ? window[30:29] : 2'd0;
          end
          next_ctx.phase = PH_TRANSACFRM;
        end

        PH_TRANSACFRM: begin
          next_ctx.transacfrm = code012_value;
          next_ctx.phase = intra ? PH_TRANSACFRM2 : PH_TRANSDCTAB;
        end

        PH_TRANSACFRM2: begin
          next_ctx.coding.intra.transacfrm2 = code012_value;
          next_ctx.phase = PH_TRANSDCTAB;
        end

        PH_TRANSDCTAB: begin
          next_ctx.transdctab = window[31];
          if (intra && ctx.dquant == 2'd2) begin
            next_ctx.phase = PH_PQDIFF;
          end else if (intra && ctx.dquant == 2'd1) begin
            next_ctx.phase = PH_DQFRM;
          end else begin
            next_ctx.phase = PH_SKIP;
            header_end = 1'b1;
          end
        end

        PH_CONDOVER: begin
          next_ctx.coding.intra.condover = code012_value;
          next_ctx.phase = (code012_value == CONDOVER_SELECT) ? PH_BP_OVERFLAGS : PH_TRANSACFRM;
        end

        // Bitplanes
        PH_BP_FIELDTX, PH_BP_ACPRED, PH_BP_OVERFLAGS, PH_BP_MVTYPE, PH_BP_SKIP, PH_BP_DIRECT,
        PH_BP_FORWARD: begin
          next_ctx.stage = plane_stage;
          next_ctx.work.header.imode = plane_imode;
          next_ctx.sizes.plane_col = plane_col;
          next_ctx.work.header.count = plane_count;
          next_ctx.work.header.remaining = plane_remaining;
          if (plane_done) begin
            case (ctx.phase)
              PH_BP_FIELDTX: begin
                next_ctx.coding.intra.raw_fieldtx = plane_raw;
                next_ctx.phase = PH_BP_ACPRED;
              end
              PH_BP_ACPRED: begin
                next_ctx.coding.intra.raw_acpred = plane_raw;
                next_ctx.phase = (ctx.overlap && pquant <= 5'd8) ? PH_CONDOVER : PH_TRANSACFRM;
              end
              PH_BP_OVERFLAGS: begin
                next_ctx.coding.intra.raw_overflags = plane_raw;
                next_ctx.phase = PH_TRANSACFRM;
              end
              PH_BP_MVTYPE: begin
                next_ctx.phase = PH_BP_SKIP;
              end
              PH_BP_DIRECT: begin
                if (!plane_raw) begin
                  next_ctx.coding.inter.mb_layer = 1'b0;
                end
                next_ctx.phase = PH_BP_SKIP;
              end
              PH_BP_SKIP: begin
                if (!plane_raw) begin
                  next_ctx.coding.inter.mb_layer = 1'b0;
                end
                next_ctx.phase = PH_TABLES;
              end
              default: begin
                next_ctx.phase = PH_TABLES;
              end
            endcase
          end
        end

        // Slices
        PH_FIRST_SLICE: begin
          if (window_final && window_bits < 6'd8) begin
            next_ctx.row = 8'd0;
            next_ctx.row_empty = 1'b1;
            next_ctx.phase = PH_SKIP;
          end else begin
            next_ctx.work.header.value = 9'd0;
            next_header_flag = 1'b0;
            next_ctx.phase = PH_SLICE_BEGIN;
          end
        end

        PH_SLICE_ADDR: begin
          next_ctx.work.header.value = window[31:23];
          next_header_flag = window[22];
          next_ctx.phase = PH_SLICE_ROWS;
        end

        // Macroblock header
        PH_FIELDTX: begin
          next_ctx.phase = PH_CBPCY;
        end

        PH_CBPCY: begin
          next_ctx.cbpcy = cbpcy_value;
          next_ctx.coded = {c3, c2, c1, c0};
          if (!intra) begin
            next_ctx.cbpcy = cbpcy_inter_value;
            if (quant_all) begin
              next_ctx.phase = PH_MQUANT;
            end else if (blocks_follow) begin
              enter_block = 1'b1;
            end else begin
              next_ctx.phase = transform_phase;
            end
          end else if (ctx.coding.intra.raw_acpred) begin
            next_ctx.phase = PH_ACPRED;
          end else if (ctx.coding.intra.condover == CONDOVER_SELECT && ctx.coding.intra.raw_overflags) begin
            next_ctx.phase = PH_OVERFLAG;
          end else if (ctx.dquantfrm && ctx.dqprofile == DQPROFILE_ALL) begin
            next_ctx.phase = PH_MQUANT;
          end else begin
            next_ctx.phase = PH_MB_QUANT;
          end
        end

        PH_ACPRED: begin
          if (!intra) begin
            next_ctx.phase = ctx.work.block.more ? PH_CBPCY : PH_MB_QUANT;
          end else if (ctx.coding.intra.condover == CONDOVER_SELECT && ctx.coding.intra.raw_overflags) begin
            next_ctx.phase = PH_OVERFLAG;
          end else if (ctx.dquantfrm && ctx.dqprofile == DQPROFILE_ALL) begin
            next_ctx.phase = PH_MQUANT;
          end else begin
            next_ctx.phase = PH_MB_QUANT;
          end
        end

        PH_OVERFLAG: begin
          next_ctx.phase = (ctx.dquantfrm && ctx.dqprofile == DQPROFILE_ALL) ? PH_MQUANT : PH_MB_QUANT;
        end

        PH_MQUANT: begin
          if (intra) begin
            next_ctx.phase = PH_MB_QUANT;
          end else if (ctx.work.block.intra && !ctx.work.block.more) begin
            next_ctx.phase = PH_ACPRED;
          end else if (blocks_follow) begin
            enter_block = 1'b1;
          end else begin
            next_ctx.phase = transform_phase;
          end
          quant_sum = 6'(pquant) + 6'(window[31:29]);
          if (ctx.dqedge[1]) begin
            next_ctx.mquant = window[31] ? ctx.altpquant : pquant;
          end else if (window[31:29] == 3'd7) begin
            next_ctx.mquant = window[28:24];
            if (window[28:24] == 5'd0) begin
              fault = 1'b1;
              fault_code = ERR_QUANT;
            end
          end else begin
            next_ctx.mquant = quant_sum[4:0];
            if (quant_sum > 6'd31) begin
              fault = 1'b1;
              fault_code = ERR_QUANT;
            end
          end
        end

        // P and B macroblock header
        PH_MB_FLAGS: begin
          if (ctx.ptype == TYPE_B) begin
            next_ctx.work.block.direct = window[31];
            next_ctx.work.block.more = window[31];
            if (window[30]) begin
              macroblock_end = window[31];
              next_ctx.phase = PH_BMVTYPE;
            end else begin
              next_ctx.phase = window[31] ? PH_CBPCY : PH_MVDATA;
            end
          end else if (window[31]) begin
            macroblock_end = 1'b1;
          end else begin
            next_ctx.phase = PH_MVDATA;
          end
        end

        PH_MVDATA: begin
          next_ctx.work.block.intra = mvdata_intra;
          next_ctx.work.block.more = mvdata_more;
          next_ctx.work.block.vector_bits = vector_bits;
          if (vector_bits != 5'd0) begin
            next_ctx.phase = PH_MV_BITS;
          end else begin
            macroblock_end = vector_end;
            next_ctx.phase = vector_phase;
          end
        end

        PH_MV_BITS: begin
          macroblock_end = vector_end;
          next_ctx.phase = vector_phase;
        end

        PH_BMVTYPE: begin
          next_ctx.work.block.interpolated = window[31] && window[30];
          if (!ctx.work.block.more) begin
            macroblock_end = 1'b1;
          end else if (window[31] && window[30]) begin
            next_ctx.work.block.second_vector = 1'b1;
            next_ctx.phase = PH_MVDATA;
          end else begin
            next_ctx.phase = PH_CBPCY;
          end
        end

        PH_MB_TTMB: begin
          next_ctx.work.block.ttmb = ttmb_value[2:0];
          next_ctx.work.block.block_level = !ttmb_value[3];
          enter_block = 1'b1;
        end

        // Transform type and coded parts of an inter block
        PH_TTBLK: begin
          next_ctx.work.block.transform = ttblk_value;
          next_ctx.work.block.parts = type_parts(ttblk_value);
          next_ctx.position = 7'd0;
          next_ctx.phase = (ttblk_value == TT_4X4) ? PH_SUBBLKPAT : PH_AC;
        end

        PH_SUBBLKPAT: begin
          next_ctx.work.block.parts = subblkpat_value;
          next_ctx.position = 7'd0;
          next_ctx.phase = PH_AC;
        end

        PH_HALVES: begin
          if (!window[31]) begin
            next_ctx.work.block.parts = 4'b1100;
          end else begin
            next_ctx.work.block.parts = window[30] ? 4'b1000 : 4'b0100;
          end
          next_ctx.position = 7'd0;
          next_ctx.phase = PH_AC;
        end

        // Blocks
        PH_DC: begin
          next_ctx.escape_mode = {1'b0, dc_escape};
          if (!dc_zero) begin
            next_ctx.phase = PH_DC_EXTRA;
          end else if (block_coded) begin
            next_ctx.position = 7'd1;
            next_ctx.phase = PH_AC;
          end else begin
            block_end = 1'b1;
          end
        end

        PH_DC_EXTRA: begin
          if (block_coded) begin
            next_ctx.position = 7'd1;
            next_ctx.phase = PH_AC;
          end else begin
            block_end = 1'b1;
          end
        end

        PH_AC: begin
          if (!ac_escape) begin
            coefficient = 1'b1;
            coefficient_run = {2'd0, ac_run};
            coefficient_last = ac_last;
          end else if (window[5'd31 - escape_length]) begin
            next_ctx.escape_mode = 2'b01;
            next_ctx.phase = PH_AC_SECOND;
          end else if (window[5'd30 - escape_length]) begin
            next_ctx.escape_mode = 2'b10;
            next_ctx.phase = PH_AC_SECOND;
          end else begin
            next_ctx.escape_mode = 2'b00;
            next_ctx.phase = PH_ESCAPE3;
          end
        end

        PH_AC_SECOND: begin
          if (ac_escape) begin
            fault = 1'b1;
            fault_code = ERR_VLC;
          end else begin
            coefficient = 1'b1;
            coefficient_run = ctx.escape_mode[1] ? {1'b0, ac_run_escape} : {2'd0, ac_run};
            coefficient_last = ac_last;
            next_ctx.phase = PH_AC;
          end
        end

        PH_ESCAPE3: begin
          if (!ctx.sizes.escape.valid) begin
            next_ctx.sizes.escape.valid = 1'b1;
            next_ctx.sizes.escape.level_size = level_size_code;
            next_ctx.sizes.escape.run_size = {1'b0, run_size_code};
            next_ctx.escape_mode = {1'b1, window[31]};
          end else if (8'(ctx.position) + 8'(escape3_run) > position_limit) begin
            fault = 1'b1;
            fault_code = ERR_RUN;
          end else if (escape3_level_zero) begin
            fault = 1'b1;
            fault_code = ERR_LEVEL;
          end else begin
            coefficient = 1'b1;
            coefficient_run = {2'd0, escape3_run};
            coefficient_last = ctx.escape_mode[1] ? ctx.escape_mode[0] : window[31];
            next_ctx.escape_mode = 2'b00;
            next_ctx.phase = PH_AC;
          end
        end

        default: begin
          next_ctx.phase = PH_SKIP;
        end
      endcase
    end

    // Place one coefficient and check its position
    if (coefficient) begin
      if (8'(ctx.position) + coefficient_run > position_limit) begin
        fault = 1'b1;
        fault_code = ERR_RUN;
      end else begin
        next_ctx.position = 7'(8'(ctx.position) + coefficient_run + 8'd1);
        if (coefficient_last) begin
          block_end = 1'b1;
        end
      end
    end

    // Next part, block or macroblock
    if (block_end && !fault) begin
      if (inter_block) begin
        if (parts_left != 4'd0) begin
          next_ctx.work.block.parts = parts_left;
          next_ctx.position = 7'd0;
          next_ctx.phase = PH_AC;
        end else begin
          enter_block = 1'b1;
        end
      end else if (ctx.stage != 3'd5) begin
        next_ctx.stage = ctx.stage + 3'd1;
        next_ctx.phase = PH_DC;
      end else begin
        macroblock_end = 1'b1;
      end
    end

    // First phase of the next coded inter block, or the end of the macroblock
    if (enter_block && !fault) begin
      if (!next_block_found) begin
        macroblock_end = 1'b1;
      end else begin
        next_ctx.stage = next_block;
        next_ctx.work.block.transform = block_transform;
        next_ctx.work.block.parts = type_parts(block_transform);
        next_ctx.position = 7'd0;
        if (block_ttblk) begin
          next_ctx.phase = PH_TTBLK;
        end else if (block_transform == TT_4X4) begin
          next_ctx.phase = PH_SUBBLKPAT;
        end else if (block_halves && block_transform != TT_8X8) begin
          next_ctx.phase = PH_HALVES;
        end else begin
          next_ctx.phase = PH_AC;
        end
      end
    end

    // Next macroblock or the end of the row
    if (macroblock_end && !fault) begin
      next_ctx.col = ctx.col + 8'd1;
      next_ctx.left_coded = {ctx.coded[3], ctx.coded[1]};
      next_ctx.mquant = pquant;
      next_ctx.stage = 3'd0;
      next_ctx.work = '0;
      next_ctx.cbpcy = 6'd0;
      if (ctx.col + 8'd1 == ctx.width) begin
        if (ctx.region_open) begin
          next_map_valid = 1'b1;
          next_map = '{op: MAP_CLEAR, first: product_a[12:0], last: 13'(product_b - 17'd1), flags: 3'd0};
        end
        next_ctx.slice_parsed = 1'b1;
        next_ctx.phase = PH_SKIP;
      end else if (!intra) begin
        next_ctx.phase = PH_MB_FLAGS;
      end else begin
        next_ctx.phase = (ctx.fcm == FCM_FRAME && ctx.coding.intra.raw_fieldtx) ? PH_FIELDTX : PH_CBPCY;
      end
    end

    // End of a picture header: the first slice follows without a start code
    if (header_end && !fault) begin
      next_ctx.header_open = 1'b0;
      next_ctx.phase = (ctx.unit_kind == KIND_SLICE) ? PH_SLICE_BEGIN : PH_FIRST_SLICE;
      if (ctx.unit_kind == KIND_SLICE) begin
        next_header_flag = 1'b0;
        next_ctx.work.header.value = {1'b0, ctx.row};
      end
    end

    // A new bitplane starts at its mode code
    if (is_plane_phase(next_ctx.phase) && next_ctx.phase != ctx.phase) begin
      next_ctx.stage = 3'd0;
    end

    // Report the first fault of the unit and skip the rest
    if (fault) begin
      next_err_valid = 1'b1;
      next_err.code = fault_code;
      next_err.picture = next_ctx.picture;
      if (fault_above_slice) begin
        next_err.mb_address = NO_ADDRESS;
      end else if (fault_at_value) begin
        next_err.mb_address = (value_address < 17'd8191) ? value_address[12:0] : NO_ADDRESS;
      end else begin
        next_err.mb_address = fault_address;
      end
      if (is_macroblock_phase(ctx.phase) && ctx.at_slice && ctx.col != 8'd0 && ctx.region_open) begin
        next_map_valid = 1'b1;
        next_map = '{op: MAP_CLEAR, first: product_a[12:0], last: 13'(product_a + 17'(ctx.col) - 17'd1), flags: 3'd0};
      end
      if (next_ctx.header_open && (ctx.unit_kind == KIND_FRAME || ctx.unit_kind == KIND_FIELD)) begin
        next_ctx.pic_state = PIC_REJECTED;
      end
      if (next_ctx.header_open && picture_unit) begin
        next_ctx.coding.inter.mb_layer = 1'b0;
      end
      next_ctx.header_open = 1'b0;
      next_ctx.slice_ok = 1'b0;
      next_ctx.unit_failed = 1'b1;
      next_emulation_new = 1'b0;
      if (ctx.pending_whole && ctx.unit_kind == KIND_SLICE) begin
        next_end_row = {1'b0, ctx.row};
        next_resume = PH_SKIP;
        next_ctx.phase = PH_RESOLVE_FLAG;
      end else begin
        next_ctx.phase = PH_SKIP;
      end
    end
  end

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx <= '0;
      start_pending <= 1'b0;
      discontinuity_pending <= 1'b0;
      emulation_pending <= 1'b0;
      emulation_new <= 1'b0;
      unit_code <= 8'd0;
      resume <= PH_SKIP;
      end_row <= 9'd0;
      header_flag <= 1'b0;
      err_valid_q <= 1'b0;
      err_q <= '0;
      map_valid_q <= 1'b0;
      map_q <= '0;
    end else begin
      if (ctx_load) begin
        ctx <= context_t'(ctx_in);
        start_pending <= 1'b0;
        discontinuity_pending <= 1'b0;
        emulation_pending <= 1'b0;
        emulation_new <= 1'b0;
      end else begin
        if (step) begin
          ctx <= next_ctx;
        end
        start_pending <= (step ? next_start_pending : start_pending) || unit_start;
        discontinuity_pending <= (step ? next_discontinuity_pending : discontinuity_pending) || discontinuity;
        emulation_pending <= (step ? next_emulation_pending : emulation_pending) || emulation_fault;
        if (step) begin
          emulation_new <= next_emulation_new;
        end
      end
      if (unit_start) begin
        unit_code <= start_code;
      end
      if (step) begin
        resume <= next_resume;
        end_row <= next_end_row;
        header_flag <= next_header_flag;
      end
      err_valid_q <= step ? next_err_valid : (err_valid_q && !err_ready);
      map_valid_q <= step ? next_map_valid : (map_valid_q && !map_ready);
      if (step && next_err_valid) begin
        err_q <= next_err;
      end
      if (step && next_map_valid) begin
        map_q <= next_map;
      end
    end
  end

endmodule
