// VC-1 macroblock transform type tables

module vc1_ttmb_table (
  input  logic [11:0] bits,
  input  logic [1:0]  select,
  output logic        hit,
  output logic [3:0]  length,
  output logic [3:0]  value
);

  // High rate, PQUANT below 5
  logic [15:0] table0_hit;
  assign table0_hit[0] = bits[11:10] == 2'b11;
  assign table0_hit[1] = bits[11:6] == 6'b101110;
  assign table0_hit[2] = bits[11:5] == 7'b1011111;
  assign table0_hit[3] = bits[11:10] == 2'b00;
  assign table0_hit[4] = bits[11:7] == 5'b10110;
  assign table0_hit[5] = bits[11:7] == 5'b10101;
  assign table0_hit[6] = bits[11:10] == 2'b01;
  assign table0_hit[7] = bits[11:9] == 3'b100;
  assign table0_hit[8] = bits[11:7] == 5'b10100;
  assign table0_hit[9] = bits[11:2] == 10'b1011110001;
  assign table0_hit[10] = bits[11:3] == 9'b101111001;
  assign table0_hit[11] = bits[11:3] == 9'b101111011;
  assign table0_hit[12] = bits[11:0] == 12'b101111000000;
  assign table0_hit[13] = bits[11:0] == 12'b101111000001;
  assign table0_hit[14] = bits[11:1] == 11'b10111100001;
  assign table0_hit[15] = bits[11:3] == 9'b101111010;
  logic [3:0] table0_length;
  assign table0_length[0] = |(table0_hit & 16'hcdb4);
  assign table0_length[1] = |(table0_hit & 16'h42cf);
  assign table0_length[2] = |(table0_hit & 16'h3136);
  assign table0_length[3] = |(table0_hit & 16'hfe00);
  logic [3:0] table0_value;
  assign table0_value[0] = |(table0_hit & 16'haaaa);
  assign table0_value[1] = |(table0_hit & 16'hcccc);
  assign table0_value[2] = |(table0_hit & 16'hf0f0);
  assign table0_value[3] = |(table0_hit & 16'hff00);

  // Medium rate, PQUANT 5 to 12
  logic [15:0] table1_hit;
  assign table1_hit[0] = bits[11:9] == 3'b110;
  assign table1_hit[1] = bits[11:8] == 4'b0110;
  assign table1_hit[2] = bits[11:8] == 4'b0011;
  assign table1_hit[3] = bits[11:8] == 4'b0111;
  assign table1_hit[4] = bits[11:8] == 4'b1111;
  assign table1_hit[5] = bits[11:8] == 4'b1110;
  assign table1_hit[6] = bits[11:9] == 3'b000;
  assign table1_hit[7] = bits[11:9] == 3'b010;
  assign table1_hit[8] = bits[11:10] == 2'b10;
  assign table1_hit[9] = bits[11:5] == 7'b0010100;
  assign table1_hit[10] = bits[11:5] == 7'b0010001;
  assign table1_hit[11] = bits[11:6] == 6'b001011;
  assign table1_hit[12] = bits[11:6] == 6'b001001;
  assign table1_hit[13] = bits[11:4] == 8'b00100001;
  assign table1_hit[14] = bits[11:5] == 7'b0010101;
  assign table1_hit[15] = bits[11:4] == 8'b00100000;
  logic [3:0] table1_length;
  assign table1_length[0] = |(table1_hit & 16'h46c1);
  assign table1_length[1] = |(table1_hit & 16'h5fc1);
  assign table1_length[2] = |(table1_hit & 16'h5e3e);
  assign table1_length[3] = |(table1_hit & 16'ha000);
  logic [3:0] table1_value;
  assign table1_value[0] = |(table1_hit & 16'haaaa);
  assign table1_value[1] = |(table1_hit & 16'hcccc);
  assign table1_value[2] = |(table1_hit & 16'hf0f0);
  assign table1_value[3] = |(table1_hit & 16'hff00);

  // Low rate, PQUANT 13 and above
  logic [15:0] table2_hit;
  assign table2_hit[0] = bits[11:9] == 3'b110;
  assign table2_hit[1] = bits[11:9] == 3'b000;
  assign table2_hit[2] = bits[11:8] == 4'b1110;
  assign table2_hit[3] = bits[11:7] == 5'b00101;
  assign table2_hit[4] = bits[11:9] == 3'b010;
  assign table2_hit[5] = bits[11:9] == 3'b011;
  assign table2_hit[6] = bits[11:8] == 4'b0011;
  assign table2_hit[7] = bits[11:8] == 4'b1111;
  assign table2_hit[8] = bits[11:10] == 2'b10;
  assign table2_hit[9] = bits[11:2] == 10'b0010000001;
  assign table2_hit[10] = bits[11:4] == 8'b00100001;
  assign table2_hit[11] = bits[11:6] == 6'b001001;
  assign table2_hit[12] = bits[11:1] == 11'b00100000001;
  assign table2_hit[13] = bits[11:3] == 9'b001000001;
  assign table2_hit[14] = bits[11:5] == 7'b0010001;
  assign table2_hit[15] = bits[11:1] == 11'b00100000000;
  logic [3:0] table2_length;
  assign table2_length[0] = |(table2_hit & 16'hf03b);
  assign table2_length[1] = |(table2_hit & 16'hdb33);
  assign table2_length[2] = |(table2_hit & 16'h48cc);
  assign table2_length[3] = |(table2_hit & 16'hb600);
  logic [3:0] table2_value;
  assign table2_value[0] = |(table2_hit & 16'haaaa);
  assign table2_value[1] = |(table2_hit & 16'hcccc);
  assign table2_value[2] = |(table2_hit & 16'hf0f0);
  assign table2_value[3] = |(table2_hit & 16'hff00);

  // Table in use
  always_comb begin
    case (select)
      2'd0: begin
        hit = |table0_hit;
        length = table0_length;
        value = table0_value;
      end
      2'd1: begin
        hit = |table1_hit;
        length = table1_length;
        value = table1_value;
      end
      default: begin
        hit = |table2_hit;
        length = table2_length;
        value = table2_value;
      end
    endcase
  end

endmodule
