// VC-1 engine unit testbench
module lane_vc1_tb;
  import sed_pkg::*;

  localparam int MAX_EXPECTED = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4 clk = ~clk;

  logic                       active;
  logic                       ctx_load;
  logic [ENGINE_CTX_BITS-1:0] ctx_in;
  logic [ENGINE_CTX_BITS-1:0] ctx_out;
  logic                       unit_start;
  logic [7:0]                 start_code;
  logic                       discontinuity;
  logic                       emulation_fault;
  logic [31:0]                window;
  logic [5:0]                 window_bits;
  logic                       window_final;
  logic [5:0]                 need_bits;
  logic                       step;
  logic [5:0]                 consume;
  logic                       unit_done;
  logic                       err_valid;
  logic                       err_ready;
  engine_error_t              err;
  logic                       map_valid;
  logic                       map_ready;
  engine_map_t                map;

  lane_vc1 dut (.*);

  // Bits of the unit, most significant first
  bit  unit_bits[$];
  int  unit_length;
  int  visible;
  bit  whole;

  // Expected and received records
  engine_error_t expected_errors[$];
  engine_map_t   expected_maps[$];
  int            expected_left[$];
  bit            map_seen;
  int            failures;
  int            checked;

  always_comb begin
    int count;
    count = (visible < 32) ? visible : 32;
    window = 32'd0;
    for (int i = 0; i < 32; i++) begin
      if (i < count) begin
        window[31 - i] = unit_bits[i];
      end
    end
    window_bits = 6'(count);
    window_final = whole && (visible <= 32);
  end

  // Take consumed bits off the queue
  always @(posedge clk) begin
    if (step) begin
      if (int'(consume) > visible) begin
        $display("ERROR: consume %0d above the %0d visible bits", consume, visible);
        failures++;
      end
      for (int i = 0; i < int'(consume); i++) begin
        void'(unit_bits.pop_front());
      end
      visible <= visible - int'(consume);
    end
  end

  // Check outputs as they are accepted
  always @(posedge clk) begin
    if (err_valid && err_ready) begin
      checked++;
      if (expected_errors.size() == 0) begin
        $display("ERROR: unexpected error record code %0d address %0h picture %0d", err.code, err.mb_address, err.picture);
        failures++;
      end else if (err != expected_errors[0]) begin
        $display("ERROR: error record code %0d address %0h picture %0d, expected code %0d address %0h picture %0d",
               err.code, err.mb_address, err.picture, expected_errors[0].code, expected_errors[0].mb_address,
               expected_errors[0].picture);
        failures++;
        void'(expected_errors.pop_front());
      end else begin
        void'(expected_errors.pop_front());
      end
    end
    if (map_valid && map_ready) begin
      checked++;
      map_seen = 1'b0;
      if (expected_left.size() != 0) begin
        void'(expected_left.pop_front());
      end
      if (expected_maps.size() == 0) begin
        $display("ERROR: unexpected map request op %0d %0d..%0d flags %b", map.op, map.first, map.last, map.flags);
        failures++;
      end else if (map != expected_maps[0]) begin
        $display("ERROR: map request op %0d %0d..%0d flags %b, expected op %0d %0d..%0d flags %b", map.op, map.first,
               map.last, map.flags, expected_maps[0].op, expected_maps[0].first, expected_maps[0].last,
               expected_maps[0].flags);
        failures++;
        void'(expected_maps.pop_front());
      end else begin
        void'(expected_maps.pop_front());
      end
    end
  end

  // A row clear must come with the row's last bit consumed
  always @(negedge clk) begin
    if (map_valid && !map_seen) begin
      map_seen = 1'b1;
      if (expected_left.size() != 0 && expected_left[0] >= 0 && unit_bits.size() != expected_left[0]) begin
        $display("ERROR: map request op %0d %0d..%0d sent with %0d bits left, expected %0d", map.op, map.first,
                 map.last, unit_bits.size(), expected_left[0]);
        failures++;
      end
    end
  end

  // Random backpressure on both outputs
  always @(posedge clk) begin
    err_ready <= ($urandom_range(0, 3) != 0);
    map_ready <= ($urandom_range(0, 3) != 0);
  end

  // Stream building
  function automatic void put(input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) begin
      unit_bits.push_back(value[i]);
    end
  endfunction

  function automatic void put_string(input string text);
    for (int i = 0; i < text.len(); i++) begin
      unit_bits.push_back(text[i] == "1");
    end
  endfunction

  function automatic void stuff();
    unit_bits.push_back(1'b1);
    while (unit_bits.size() % 8 != 0) begin
      unit_bits.push_back(1'b0);
    end
  endfunction

  function automatic void expect_error(input error_code_t code, input int address, input int picture);
    expected_errors.push_back('{code: code, mb_address: 13'(address), picture: 8'(picture)});
  endfunction

  function automatic void expect_map(input map_op_t op, input int first, input int last, input int flags);
    expected_maps.push_back('{op: op, first: 13'(first), last: 13'(last), flags: 3'(flags)});
    expected_left.push_back(-1);
  endfunction

  function automatic void expect_map_left(input map_op_t op, input int first, input int last, input int left);
    expected_maps.push_back('{op: op, first: 13'(first), last: 13'(last), flags: 3'd0});
    expected_left.push_back(left);
  endfunction

  // Wait until the engine has taken every visible bit and stopped
  task automatic drain();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 4) begin
      @(posedge clk);
      #1;
      cycles++;
      if (!step && !err_valid && !map_valid && (visible == 0 || !unit_done)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycles > 20000) begin
        $display("ERROR: engine did not settle");
        failures++;
        break;
      end
    end
  endtask

  // Run one unit as a single segment
  task automatic run_unit(input logic [7:0] code, input bit lost, input bit emulation);
    unit_length = unit_bits.size();
    @(negedge clk);
    active = 1'b0;
    unit_start = 1'b1;
    start_code = code;
    discontinuity = lost;
    emulation_fault = emulation;
    @(negedge clk);
    unit_start = 1'b0;
    discontinuity = 1'b0;
    emulation_fault = 1'b0;
    whole = 1'b1;
    visible = unit_length;
    active = 1'b1;
    drain();
  endtask

  // Run one unit in two segments, storing and reloading the context in between
  task automatic run_split_unit(input logic [7:0] code, input int first_bits);
    logic [ENGINE_CTX_BITS-1:0] saved;
    unit_length = unit_bits.size();
    @(negedge clk);
    active = 1'b0;
    unit_start = 1'b1;
    start_code = code;
    @(negedge clk);
    unit_start = 1'b0;
    whole = 1'b0;
    visible = first_bits;
    active = 1'b1;
    drain();
    @(negedge clk);
    active = 1'b0;
    saved = ctx_out;
    ctx_in = '0;
    ctx_load = 1'b1;
    @(negedge clk);
    ctx_in = saved;
    @(negedge clk);
    ctx_load = 1'b0;
    whole = 1'b1;
    visible = unit_bits.size();
    active = 1'b1;
    drain();
  endtask

  // Run the start of a unit, then lose the rest before a new segment
  task automatic run_cut_unit(input logic [7:0] code, input int first_bits);
    @(negedge clk);
    active = 1'b0;
    unit_start = 1'b1;
    start_code = code;
    @(negedge clk);
    unit_start = 1'b0;
    whole = 1'b0;
    visible = first_bits;
    active = 1'b1;
    drain();
    @(negedge clk);
    active = 1'b0;
    unit_bits.delete();
    put(16'hA5A5, 16);
    visible = 16;
    discontinuity = 1'b1;
    @(negedge clk);
    discontinuity = 1'b0;
    whole = 1'b1;
    active = 1'b1;
    drain();
  endtask

  task automatic finish_case(input string name);
    drain();
    if (expected_errors.size() != 0 || expected_maps.size() != 0) begin
      $display("ERROR: %s: %0d error records and %0d map requests missing", name, expected_errors.size(),
             expected_maps.size());
      failures++;
      expected_errors.delete();
      expected_maps.delete();
      expected_left.delete();
    end
    $display("case %s: %0d failures so far", name, failures);
  endtask

  // Headers for a 64x48 progressive sequence (4x3 macroblocks)
  function automatic void sequence_header(input bit bad_level);
    put(2'd3, 2);
    put(bad_level ? 3'd5 : 3'd2, 3);
    put(2'd1, 2);
    put(3'd0, 3);
    put(5'd0, 5);
    put(1'b0, 1);
    put(12'd31, 12);
    put(12'd23, 12);
    put(7'b0000100, 7);
    put(1'b0, 1);
    stuff();
  endfunction

  function automatic void entry_point();
    put(13'b0100000000001, 13);
    put(1'b0, 1);
    put(2'b00, 2);
    stuff();
  endfunction

  // I frame header: PTYPE, RNDCTRL, PQINDEX 10, PQUANTIZER, raw ACPRED, TRANSACFRM, TRANSACFRM2, TRANSDCTAB
  function automatic void intra_header();
    put_string("110");
    put_string("0");
    put(5'd10, 5);
    put_string("1");
    put_string("00000");
    put_string("0");
    put_string("0");
    put_string("0");
  endfunction

  // Macroblock with no coded blocks: CBPCY 0, ACPRED, four luma and two chroma zero DC codes
  function automatic void empty_macroblock();
    put_string("1");
    put_string("0");
    put_string("1111");
    put_string("0000");
  endfunction

  // Macroblock with Cr coded: two coefficients from the low motion inter set, the second one last
  function automatic void coded_macroblock();
    put_string("010111");
    put_string("0");
    put_string("1111");
    put_string("00");
    put_string("00");
    put_string("100");
    put_string("0");
    put_string("11");
    put_string("1");
  endfunction

  // Interlaced 80x80 sequence (5x5 macroblocks) with display, HRD and pull-down fields
  function automatic void interlaced_sequence_header();
    put(16'b1101001000000000, 16);
    put(12'd39, 12);
    put(12'd39, 12);
    put_string("1100101");
    put(14'd79, 14);
    put(14'd79, 14);
    put_string("1");
    put(4'd15, 4);
    put(16'h0101, 16);
    put_string("10");
    put(8'd2, 8);
    put(4'd1, 4);
    put_string("0");
    put_string("1");
    put(5'd2, 5);
    put(8'h33, 8);
    put(32'h1234_5678, 32);
    put(32'h9ABC_DEF0, 32);
    stuff();
  endfunction

  // Entry point with pan-scan, REFDIST, extended vectors, DQUANT 1, overlap and the implicit quantizer
  function automatic void interlaced_entry_point();
    put_string("0011001010100");
    put(16'hFFFF, 16);
    put_string("0");
    put_string("1");
    put_string("1000");
    put_string("0");
    stuff();
  endfunction

  // Empty macroblock with the high motion DC tables
  function automatic void empty_macroblock_high();
    put_string("1");
    put_string("10101010");
    put_string("0000");
  endfunction


  // Entry point with extended motion vectors, the variable-size transform and the explicit quantizer
  function automatic void inter_entry_point();
    put_string("0100001001001");
    put_string("0");
    put_string("0");
    put_string("00");
    stuff();
  endfunction

  // P frame header: PQINDEX 10, raw SKIPMB plane, MVTAB 0, CBPTAB 0
  function automatic void p_header(input string mvrange, input string mvmode, input string transform);
    put_string("0");
    put_string("0");
    put(5'd10, 5);
    put_string("1");
    put_string(mvrange);
    put_string(mvmode);
    put_string("00000");
    put_string("0000");
    put_string(transform);
    put_string("0");
    put_string("0");
  endfunction

  // B frame header: BFRACTION 1/2, PQINDEX 10, raw DIRECTMB and SKIPMB planes, 8x8 transform for the frame
  function automatic void b_header(input string direct_plane);
    put_string("10");
    put_string("0");
    put_string("000");
    put(5'd10, 5);
    put_string("1");
    put_string("0");
    put_string("1");
    put_string(direct_plane);
    put_string("00000");
    put_string("0000");
    put_string("100");
    put_string("0");
    put_string("0");
  endfunction

  // Intra macroblock of a P picture without coefficients: MVDATA intra, ACPRED, six zero DC codes
  function automatic void p_intra_macroblock();
    put_string("0");
    put_string("001101");
    put_string("0");
    put_string("1111");
    put_string("0000");
  endfunction

  initial begin
    int mark;
    active = 1'b0;
    ctx_load = 1'b0;
    ctx_in = '0;
    unit_start = 1'b0;
    start_code = 8'd0;
    discontinuity = 1'b0;
    emulation_fault = 1'b0;
    whole = 1'b0;
    visible = 0;
    failures = 0;
    map_seen = 1'b0;
    checked = 0;
    err_ready = 1'b1;
    map_ready = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Entry point before any sequence header
    entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    finish_case("entry point without sequence");

    // Frame before any sequence header
    intra_header();
    stuff();
    expect_error(ERR_NO_SEQUENCE, 8191, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("frame without sequence");

    // Sequence header with a reserved level and an entry point, then a good one
    sequence_header(1'b1);
    expect_error(ERR_HEADER_VALUE, 8191, 0);
    run_unit(8'h0F, 1'b0, 1'b0);
    entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    sequence_header(1'b0);
    run_unit(8'h0F, 1'b0, 1'b0);
    entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    finish_case("sequence and entry point");

    // I frame with its first row parsed, split across two segments
    intra_header();
    empty_macroblock();
    coded_macroblock();
    empty_macroblock();
    coded_macroblock();
    mark = unit_bits.size();
    put(32'hFFFF_FFFF, 32);
    stuff();
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_map_left(MAP_CLEAR, 0, 3, unit_bits.size() - mark);
    run_split_unit(8'h0D, 40);
    finish_case("I frame first row");

    // Slice at row 2: rows 1 of the frame's slice clear with the flag, then its own row
    put(9'd2, 9);
    put_string("0");
    empty_macroblock();
    empty_macroblock();
    empty_macroblock();
    empty_macroblock();
    mark = unit_bits.size();
    stuff();
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 4, 7, 0);
    expect_map_left(MAP_CLEAR, 8, 11, unit_bits.size() - mark);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("slice at row 2");

    // Slice row beyond the picture
    put(9'd5, 9);
    put_string("0");
    empty_macroblock();
    stuff();
    expect_error(ERR_SLICE_ORDER, 8191, 0);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("slice row beyond the picture");

    // P frame with a Norm-6 SKIPMB plane: the picture closes and the next opens
    put_string("0");
    put_string("0");
    put(5'd10, 5);
    put_string("1");
    put_string("1");
    put_string("0");
    put_string("11");
    put_string("11");
    put_string("0000");
    put_string("0");
    put_string("0");
    put(32'h1234_5678, 32);
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("P frame with Norm-6 plane");

    // End of sequence: the whole P slice clears with the flag, then the close
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 0, 11, 0);
    expect_map(MAP_CLOSE, 0, 0, 0);
    run_unit(8'h0A, 1'b0, 1'b0);
    finish_case("end of sequence");

    // Slice with no picture
    put(9'd1, 9);
    put_string("0");
    stuff();
    expect_error(ERR_UNEXPECTED, 8191, 1);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("slice without picture");

    // New sequence, then a P frame whose Norm-6 code is not in the table
    sequence_header(1'b0);
    run_unit(8'h0F, 1'b0, 1'b0);
    entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    put_string("0");
    put_string("0");
    put(5'd10, 5);
    put_string("1");
    put_string("1");
    put_string("0");
    put_string("11");
    put_string("0000111100000");
    stuff();
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_error(ERR_BITPLANE, 8191, 2);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("bad Norm-6 code");

    // A slice of the rejected picture is skipped silently
    put(9'd1, 9);
    put_string("0");
    stuff();
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("slice of rejected picture");

    // I frame whose second macroblock has a mode 3 escape with level 0
    intra_header();
    empty_macroblock();
    put_string("010111");
    put_string("0");
    put_string("1111");
    put_string("00");
    put_string("00");
    put_string("000001101");
    put_string("00");
    put_string("0");
    put_string("1");
    put_string("00");
    put_string("011");
    put_string("0");
    put_string("00");
    put(32'h0, 32);
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_error(ERR_LEVEL, 1, 3);
    expect_map(MAP_CLEAR, 0, 0, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("escape mode 3 level 0");

    // Slice at row 1 with a run past 63: the mode 3 sizes are read again in the new slice
    put(9'd1, 9);
    put_string("0");
    put_string("010111");
    put_string("0");
    put_string("1111");
    put_string("00");
    put_string("00");
    put_string("000001101");
    put_string("00");
    put_string("0");
    put_string("1");
    put_string("11");
    put_string("111111");
    put_string("0");
    put_string("01");
    put_string("000001101");
    put_string("00");
    put_string("0");
    put_string("111111");
    put_string("0");
    put_string("01");
    stuff();
    expect_error(ERR_RUN, 4, 3);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("run past 63");

    // Discontinuity inside the next slice's first row
    put(9'd2, 9);
    put_string("0");
    empty_macroblock();
    empty_macroblock();
    coded_macroblock();
    put(32'h0, 32);
    expect_map(MAP_CLEAR, 8, 9, 0);
    expect_map(MAP_FLAG, 0, 0, 4);
    run_cut_unit(8'h0B, 58);
    finish_case("discontinuity in first row");

    // Emulation fault with a new frame closes the picture first
    intra_header();
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_error(ERR_EMULATION, 8191, 4);
    run_unit(8'h0D, 1'b0, 1'b1);
    finish_case("emulation fault");

    // Reserved start code
    put(32'h0, 32);
    expect_error(ERR_UNEXPECTED, 8191, 4);
    run_unit(8'h20, 1'b0, 1'b0);
    finish_case("reserved start code");

    // Interlaced sequence: the sequence header closes the open picture
    interlaced_sequence_header();
    expect_map(MAP_CLOSE, 0, 0, 0);
    run_unit(8'h0F, 1'b0, 1'b0);
    interlaced_entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    finish_case("interlaced sequence and entry point");

    // First field I: pan-scan windows, REFDIST, Norm-2 ACPRED, Rowskip OVERFLAGS, VOPDQUANT, conservative escape
    put_string("11");
    put_string("001");
    put_string("11");
    put_string("1");
    for (int i = 0; i < 6; i++) begin
      put(32'hC3C3_C3C3, 32);
    end
    put_string("00");
    put_string("1110");
    put(5'd5, 5);
    put_string("0");
    put_string("010");
    put_string("00000000");
    put_string("11");
    put_string("0010");
    put_string("110101");
    put_string("0");
    put_string("100000");
    put_string("10");
    put_string("0");
    put_string("1");
    put_string("1");
    put_string("10");
    put_string("01");
    put_string("001");
    put_string("010111");
    put_string("10101010");
    put_string("00");
    put_string("00");
    put_string("101101001");
    put_string("00");
    put_string("1");
    put_string("00001");
    put_string("10");
    put_string("00010");
    put_string("0");
    put_string("000000101");
    for (int i = 0; i < 4; i++) begin
      empty_macroblock_high();
    end
    mark = unit_bits.size();
    put(32'hFFFF_FFFF, 32);
    stuff();
    expect_map(MAP_OPEN, 5, 3, 0);
    expect_map_left(MAP_CLEAR, 0, 4, unit_bits.size() - mark);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("first field I");

    // Second field P with intensity compensation on both fields and mixed mode
    put(5'd9, 5);
    put_string("01");
    put_string("10");
    put_string("0");
    put_string("0001");
    put_string("01");
    put_string("1");
    put(24'h123456, 24);
    put(24'h654321, 24);
    put(10'h155, 10);
    put_string("0");
    put_string("0");
    put_string("0");
    put(16'hBEEF, 16);
    stuff();
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 5, 14, 0);
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 5, 3, 0);
    run_unit(8'h0C, 1'b0, 1'b0);
    finish_case("second field P");

    // Slice of the second field at row 2
    put(9'd2, 9);
    put_string("0");
    put(16'h1234, 16);
    stuff();
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 0, 9, 0);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("second field slice");

    // A third field start code is refused and rejects the picture
    put(16'h0000, 16);
    expect_map(MAP_CLEAR, 10, 14, 0);
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_error(ERR_UNEXPECTED, 8191, 6);
    run_unit(8'h0C, 1'b0, 1'b0);
    put(9'd1, 9);
    put_string("0");
    stuff();
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("third field refused");

    // Interlaced frame P with a Diff-6 SKIPMB plane in 3x2 tiles with residual columns and row
    put_string("10");
    put_string("0");
    put_string("00");
    put_string("0");
    put_string("00");
    put(5'd9, 5);
    put_string("0");
    put_string("0");
    put_string("10");
    put_string("0");
    put_string("0001");
    put_string("11");
    put_string("110101");
    put_string("0");
    put_string("1011");
    put(11'h2AA, 11);
    put_string("0");
    put_string("0");
    put_string("0");
    put(16'h5555, 16);
    stuff();
    expect_map(MAP_OPEN, 5, 5, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("interlaced frame P");

    // Slice at row 3 whose repeated header has another FCM
    put(9'd3, 9);
    put_string("1");
    put_string("0");
    stuff();
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 0, 14, 0);
    expect_error(ERR_HEADER_VALUE, 15, 7);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("repeated header FCM");

    // Slice row stepping back closes the picture
    put(9'd1, 9);
    put_string("0");
    put(16'h1234, 16);
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 1);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("slice row steps back");

    // Skipped progressive frame in the interlaced sequence, then a slice of it
    put_string("0");
    put_string("1111");
    put_string("00");
    put_string("0");
    stuff();
    expect_map(MAP_OPEN, 5, 5, 0);
    expect_map(MAP_CLEAR, 0, 24, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    put(9'd0, 9);
    put_string("0");
    stuff();
    expect_error(ERR_UNEXPECTED, 8191, 8);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("skipped picture");

    // End of sequence, then user data with an emulation fault
    expect_map(MAP_CLOSE, 0, 0, 0);
    run_unit(8'h0A, 1'b0, 1'b0);
    put(32'h1234_5678, 32);
    expect_error(ERR_EMULATION, 8191, 8);
    run_unit(8'h1E, 1'b0, 1'b1);
    finish_case("user data with emulation fault");

    // Repeated header with a skipped picture type: the next slice is still parsed as I
    sequence_header(1'b0);
    run_unit(8'h0F, 1'b0, 1'b0);
    entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    intra_header();
    empty_macroblock();
    empty_macroblock();
    empty_macroblock();
    empty_macroblock();
    stuff();
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_map(MAP_CLEAR, 0, 3, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    put(9'd1, 9);
    put_string("1");
    put_string("1111");
    stuff();
    expect_error(ERR_HEADER_VALUE, 4, 9);
    run_unit(8'h0B, 1'b0, 1'b0);
    put(9'd2, 9);
    put_string("0");
    empty_macroblock();
    empty_macroblock();
    empty_macroblock();
    empty_macroblock();
    stuff();
    expect_map(MAP_CLEAR, 8, 11, 0);
    run_unit(8'h0B, 1'b0, 1'b0);
    expect_map(MAP_CLOSE, 0, 0, 0);
    run_unit(8'h0A, 1'b0, 1'b0);
    finish_case("repeated header PTYPE skipped");


    // P frame, one vector per macroblock, TTMB per macroblock, split inside the second macroblock
    sequence_header(1'b0);
    run_unit(8'h0F, 1'b0, 1'b0);
    inter_entry_point();
    run_unit(8'h0E, 1'b0, 1'b0);
    p_header("0", "1", "0");
    put_string("1");
    put_string("0");
    put_string("010");
    put_string("00001");
    put_string("10");
    put_string("100");
    put_string("0");
    put_string("11");
    put_string("1");
    p_intra_macroblock();
    put_string("0");
    put_string("0111");
    put_string("1010");
    put_string("0000000000110");
    put_string("10");
    put_string("11");
    put_string("0");
    mark = unit_bits.size();
    stuff();
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_map_left(MAP_CLEAR, 0, 3, unit_bits.size() - mark);
    run_split_unit(8'h0D, 40);
    finish_case("P frame first row");

    // P slice with TTMB per macroblock: block level 8x4, TTBLK 4x4 with SUBBLKPAT, macroblock level 4x8 with halves
    put(9'd1, 9);
    put_string("0");
    put_string("0");
    put_string("010");
    put_string("000100");
    put_string("0111");
    put_string("11");
    put_string("0");
    put_string("11");
    put_string("1");
    put_string("010");
    put_string("01");
    for (int i = 0; i < 4; i++) begin
      put_string("11");
      put_string("0");
    end
    put_string("0");
    put_string("010");
    put_string("000100");
    put_string("0010101");
    put_string("11");
    put_string("0");
    put_string("11");
    put_string("0");
    put_string("11");
    put_string("11");
    put_string("0");
    put_string("0");
    put_string("010");
    put_string("00001");
    put_string("010");
    put_string("1101");
    put_string("11");
    put_string("0");
    put_string("1");
    stuff();
    expect_map(MAP_CLEAR, 4, 7, 0);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("P slice transform types");

    // P slice whose 4x4 subblock runs past position 15
    put(9'd2, 9);
    put_string("0");
    put_string("0");
    put_string("010");
    put_string("00001");
    put_string("010");
    put_string("1101");
    put_string("1011");
    put_string("0");
    put_string("0010101");
    put_string("0");
    stuff();
    expect_error(ERR_RUN, 8, 10);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("P subblock run past 15");

    // Half-pel P frame with MVRANGE 1: long form, size class 5 and an intra macroblock with coded chroma
    p_header("10", "001", "101");
    put_string("0");
    put_string("0000100100110");
    put(17'h1_2345, 17);
    put_string("0");
    put_string("0000100100111");
    put_string("1100110");
    put_string("00001");
    put_string("0");
    put_string("11");
    put_string("0");
    put_string("11");
    put_string("1");
    put_string("0");
    put_string("111");
    put_string("1");
    put_string("0001111");
    put_string("1111");
    put_string("00");
    put_string("11");
    put_string("0");
    put_string("00");
    put_string("0");
    put_string("000000");
    put_string("10");
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_map(MAP_CLEAR, 0, 3, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("P frame half-pel long form");

    // P slice that ends inside the long form of MVDATA
    put(9'd1, 9);
    put_string("0");
    put_string("0");
    put_string("0000100100110");
    put_string("10110");
    stuff();
    expect_error(ERR_TRUNCATED, 4, 11);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("P slice cut in MVDATA");

    // P slice with an escape code as the second code of mode 1 in an inter block
    put(9'd2, 9);
    put_string("0");
    put_string("0");
    put_string("010");
    put_string("00001");
    put_string("11");
    put_string("000001101");
    put_string("1");
    put_string("000001101");
    put_string("1");
    stuff();
    expect_error(ERR_VLC, 8, 11);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("P escape in escape");

    // P frame in mixed mode is not parsed: its rows clear as a whole with the flag
    put_string("0");
    put_string("0");
    put(5'd10, 5);
    put_string("1");
    put_string("0");
    put_string("01");
    put_string("00000");
    put_string("00000");
    put_string("0000");
    put_string("100");
    put_string("0");
    put_string("0");
    put(32'hDEAD_BEEF, 32);
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("P frame in mixed mode");

    // B frame: direct skipped, direct with a block, skipped with BMVTYPE, interpolated with two vectors
    b_header("00000");
    put_string("11");
    put_string("10");
    put_string("00001");
    put_string("11");
    put_string("1");
    put_string("01");
    put_string("11");
    put_string("00");
    put_string("010");
    put_string("11");
    put_string("010");
    put_string("0000000000110");
    put_string("11");
    put_string("0");
    stuff();
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 0, 11, 0);
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    expect_map(MAP_CLEAR, 0, 3, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    finish_case("B frame first row");

    // B slice: intra, backward with a block, forward without coefficients, interpolated ending after its second vector
    put(9'd1, 9);
    put_string("0");
    put_string("00");
    put_string("001101");
    put_string("0");
    put_string("1111");
    put_string("0000");
    put_string("00");
    put_string("010");
    put_string("0");
    put_string("00001");
    put_string("11");
    put_string("0");
    put_string("00");
    put_string("000011");
    put_string("01");
    put_string("10");
    put_string("00");
    put_string("010");
    put_string("11");
    put_string("000000");
    put_string("11");
    stuff();
    expect_map(MAP_CLEAR, 4, 7, 0);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("B slice kinds");

    // B slice with an escape mode 3 level of 0 in a direct macroblock
    put(9'd2, 9);
    put_string("0");
    put_string("10");
    put_string("00001");
    put_string("000001101");
    put_string("00");
    put_string("1");
    put_string("1");
    put_string("00");
    put_string("000");
    put_string("0");
    put_string("00");
    stuff();
    expect_error(ERR_LEVEL, 8, 13);
    run_unit(8'h0B, 1'b0, 1'b0);
    finish_case("B level 0");

    // B frame with a coded DIRECTMB plane is not parsed
    b_header("01000");
    put(32'hCAFE_F00D, 32);
    stuff();
    expect_map(MAP_CLOSE, 0, 0, 0);
    expect_map(MAP_OPEN, 4, 3, 0);
    run_unit(8'h0D, 1'b0, 1'b0);
    expect_map(MAP_FLAG, 0, 0, 2);
    expect_map(MAP_CLEAR, 0, 11, 0);
    expect_map(MAP_CLOSE, 0, 0, 0);
    run_unit(8'h0A, 1'b0, 1'b0);
    finish_case("B frame with a coded plane");

    if (failures == 0 && checked > 0) begin
      $display("PASS lane_vc1_tb: %0d records checked", checked);
    end else begin
      $error("FAIL lane_vc1_tb: %0d failures, %0d records checked", failures, checked);
    end
    $finish;
  end

endmodule
