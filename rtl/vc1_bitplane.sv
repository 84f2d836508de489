// VC-1 bitplane step

module vc1_bitplane (
  input  logic [2:0]  stage,
  input  logic [2:0]  imode,
  input  logic [7:0]  col,
  input  logic [7:0]  count,
  input  logic [7:0]  remaining,
  input  logic [7:0]  width,
  input  logic [7:0]  height,
  input  logic [13:0] area,
  input  logic [12:0] bits,
  output logic [5:0]  need,
  output logic [5:0]  length,
  output logic        hit,
  output logic [2:0]  next_stage,
  output logic [2:0]  next_imode,
  output logic [7:0]  next_col,
  output logic [7:0]  next_count,
  output logic [7:0]  next_remaining,
  output logic        done,
  output logic        raw
);

  localparam logic [2:0] STAGE_MODE = 3'd0;
  localparam logic [2:0] STAGE_ODD = 3'd1;
  localparam logic [2:0] STAGE_PAIR = 3'd2;
  localparam logic [2:0] STAGE_TILE = 3'd3;
  localparam logic [2:0] STAGE_COLUMN_FLAG = 3'd4;
  localparam logic [2:0] STAGE_COLUMN_BITS = 3'd5;
  localparam logic [2:0] STAGE_ROW_FLAG = 3'd6;
  localparam logic [2:0] STAGE_ROW_BITS = 3'd7;

  localparam logic [2:0] IMODE_RAW = 3'd0;
  localparam logic [2:0] IMODE_NORM2 = 3'd1;
  localparam logic [2:0] IMODE_DIFF2 = 3'd2;
  localparam logic [2:0] IMODE_NORM6 = 3'd3;
  localparam logic [2:0] IMODE_DIFF6 = 3'd4;
  localparam logic [2:0] IMODE_ROWSKIP = 3'd5;
  localparam logic [2:0] IMODE_COLSKIP = 3'd6;

  // Plane geometry
  logic [7:0]  width_third;
  logic [7:0]  height_third;
  logic [1:0]  width_mod3;
  logic [1:0]  height_mod3;
  logic        two_by_three;
  logic [7:0]  tiles_across;
  logic [7:0]  tile_rows;
  logic [7:0]  skip_columns;
  logic [7:0]  skip_rows;
  logic [7:0]  row_width;
  logic [7:0]  six_skip_columns;
  logic        six_skip_rows;
  logic        six_tiles;
  logic        six_mode;

  assign width_third = width / 8'd3;
  assign height_third = height / 8'd3;
  assign width_mod3 = 2'(width - 8'(width_third * 8'd3));
  assign height_mod3 = 2'(height - 8'(height_third * 8'd3));
  assign two_by_three = (height_mod3 == 2'd0) && (width_mod3 != 2'd0);
  assign tiles_across = two_by_three ? {1'b0, width[7:1]} : width_third;
  assign tile_rows = two_by_three ? height_third : {1'b0, height[7:1]};
  assign six_mode = (imode == IMODE_NORM6) || (imode == IMODE_DIFF6);
  assign six_skip_columns = two_by_three ? {7'd0, width[0]} : {6'd0, width_mod3};
  assign six_skip_rows = !two_by_three && height[0];
  // A plane has tiles when it has a tile row and a tile column: compared here on the geometry, so
  // that the mode cycle does not wait for the divisions
  assign six_tiles = two_by_three ? (height >= 8'd3 && width >= 8'd2) : (height >= 8'd2 && width >= 8'd3);

  always_comb begin
    if (imode == IMODE_COLSKIP) begin
      skip_columns = width;
    end else begin
      skip_columns = six_skip_columns;
    end
  end

  always_comb begin
    if (imode == IMODE_ROWSKIP) begin
      skip_rows = height;
      row_width = width;
    end else begin
      skip_rows = {7'd0, six_skip_rows};
      row_width = width - {6'd0, width_mod3};
    end
  end

  // Codes
  logic [2:0] mode_code;
  logic [2:0] mode_length;
  logic       norm6_hit;
  logic [3:0] norm6_length;
  logic [1:0] pair_length;
  logic [7:0] column_chunk;
  logic [7:0] row_chunk;

  always_comb begin
    casez (bits[11:8])
      4'b10??: begin
        mode_code = IMODE_NORM2;
        mode_length = 3'd2;
      end
      4'b11??: begin
        mode_code = IMODE_NORM6;
        mode_length = 3'd2;
      end
      4'b001?: begin
        mode_code = IMODE_DIFF2;
        mode_length = 3'd3;
      end
      4'b010?: begin
        mode_code = IMODE_ROWSKIP;
        mode_length = 3'd3;
      end
      4'b011?: begin
        mode_code = IMODE_COLSKIP;
        mode_length = 3'd3;
      end
      4'b0001: begin
        mode_code = IMODE_DIFF6;
        mode_length = 3'd4;
      end
      default: begin
        mode_code = IMODE_RAW;
        mode_length = 3'd4;
      end
    endcase
  end

  vc1_norm6_table u_norm6 (
    .bits   (bits),
    .hit    (norm6_hit),
    .length (norm6_length)
  );

  assign pair_length = !bits[12] ? 2'd1 : (bits[11] ? 2'd2 : 2'd3);
  assign column_chunk = (remaining > 8'd24) ? 8'd24 : remaining;
  assign row_chunk = column_chunk;

  // Steps
  always_comb begin
    need = 6'd1;
    length = 6'd1;
    hit = 1'b1;
    next_stage = stage;
    next_imode = imode;
    next_col = col;
    next_count = count;
    next_remaining = remaining;
    done = 1'b0;
    raw = 1'b0;

    case (stage)
      STAGE_MODE: begin
        need = 6'd5;
        length = 6'd1 + {3'd0, mode_length};
        next_imode = mode_code;
        case (mode_code)
          IMODE_RAW: begin
            done = 1'b1;
            raw = 1'b1;
          end
          IMODE_NORM2, IMODE_DIFF2: begin
            {next_remaining, next_col} = {3'd0, area[13:1]};
            if (area[0]) begin
              next_stage = STAGE_ODD;
            end else begin
              next_stage = STAGE_PAIR;
            end
            done = (area == 14'd0);
          end

          // Decide the skip groups of a plane without tiles here, because imode still holds the
          // previous plane's mode in this cycle, and the geometry alone keeps the mode decode off
          // the path
          IMODE_NORM6, IMODE_DIFF6: begin
            next_count = tile_rows;
            if (six_tiles) begin
              next_stage = STAGE_TILE;
              next_col = tiles_across;
            end else if (six_skip_columns != 8'd0) begin
              next_stage = STAGE_COLUMN_FLAG;
              next_col = six_skip_columns;
            end else begin
              next_stage = STAGE_ROW_FLAG;
              next_col = 8'd0;
              next_count = {7'd0, six_skip_rows};
              done = !six_skip_rows;
            end
          end
          IMODE_ROWSKIP: begin
            next_stage = STAGE_ROW_FLAG;
            next_count = height;
            done = (height == 8'd0);
          end
          default: begin
            next_stage = STAGE_COLUMN_FLAG;
            next_col = width;
            done = (width == 8'd0);
          end
        endcase
      end

      STAGE_ODD: begin
        need = 6'd1;
        length = 6'd1;
        next_stage = STAGE_PAIR;
      end

      STAGE_PAIR: begin
        need = 6'd3;
        length = {4'd0, pair_length};
        {next_remaining, next_col} = {remaining, col} - 16'd1;
      end

      STAGE_TILE: begin
        need = 6'd13;
        length = {2'd0, norm6_length};
        hit = norm6_hit;
        if (col > 8'd1) begin
          next_col = col - 8'd1;
        end else begin
          next_col = tiles_across;
          next_count = count - 8'd1;
        end
      end

      STAGE_COLUMN_FLAG: begin
        need = 6'd1;
        length = 6'd1;
        if (bits[12]) begin
          next_stage = STAGE_COLUMN_BITS;
          next_remaining = height;
        end else begin
          next_col = col - 8'd1;
        end
      end

      STAGE_COLUMN_BITS: begin
        need = column_chunk[5:0];
        length = column_chunk[5:0];
        next_remaining = remaining - column_chunk;
        if (remaining == column_chunk) begin
          next_stage = STAGE_COLUMN_FLAG;
          next_col = col - 8'd1;
        end
      end

      STAGE_ROW_FLAG: begin
        need = 6'd1;
        length = 6'd1;
        if (bits[12]) begin
          next_stage = STAGE_ROW_BITS;
          next_remaining = row_width;
        end else begin
          next_count = count - 8'd1;
        end
      end

      default: begin
        need = row_chunk[5:0];
        length = row_chunk[5:0];
        next_remaining = remaining - row_chunk;
        if (remaining == row_chunk) begin
          next_stage = STAGE_ROW_FLAG;
          next_count = count - 8'd1;
        end
      end
    endcase

    // Move on past empty groups and finish the plane
    // The mode cycle decides its own first group and end above.
    if (!done && stage != STAGE_MODE) begin
      if (next_stage == STAGE_PAIR && {next_remaining, next_col} == 16'd0) begin
        done = 1'b1;
      end
      if (next_stage == STAGE_TILE && (next_count == 8'd0 || tiles_across == 8'd0)) begin
        next_stage = STAGE_COLUMN_FLAG;
        next_col = skip_columns;
      end
      if (next_stage == STAGE_COLUMN_FLAG && next_col == 8'd0) begin
        if (six_mode) begin
          next_stage = STAGE_ROW_FLAG;
          next_count = skip_rows;
        end else begin
          done = 1'b1;
        end
      end
      if (next_stage == STAGE_ROW_FLAG && next_count == 8'd0) begin
        done = 1'b1;
      end
    end
  end

endmodule
