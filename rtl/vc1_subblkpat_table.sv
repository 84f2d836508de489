// VC-1 4x4 subblock pattern tables

module vc1_subblkpat_table (
  input  logic [5:0] bits,
  input  logic [1:0] select,
  output logic       hit,
  output logic [2:0] length,
  output logic [3:0] value
);

  // High rate, PQUANT below 5
  logic [14:0] table0_hit;
  assign table0_hit[0] = bits[5:1] == 5'b01110;
  assign table0_hit[1] = bits[5:1] == 5'b01100;
  assign table0_hit[2] = bits[5:1] == 5'b00111;
  assign table0_hit[3] = bits[5:1] == 5'b01011;
  assign table0_hit[4] = bits[5:1] == 5'b01001;
  assign table0_hit[5] = bits[5:0] == 6'b011010;
  assign table0_hit[6] = bits[5:2] == 4'b0010;
  assign table0_hit[7] = bits[5:1] == 5'b01010;
  assign table0_hit[8] = bits[5:0] == 6'b011011;
  assign table0_hit[9] = bits[5:1] == 5'b01000;
  assign table0_hit[10] = bits[5:2] == 4'b0000;
  assign table0_hit[11] = bits[5:1] == 5'b00110;
  assign table0_hit[12] = bits[5:2] == 4'b0001;
  assign table0_hit[13] = bits[5:1] == 5'b01111;
  assign table0_hit[14] = bits[5] == 1'b1;
  logic [2:0] table0_length;
  assign table0_length[0] = |(table0_hit & 15'h6a9f);
  assign table0_length[1] = |(table0_hit & 15'h120);
  assign table0_length[2] = |(table0_hit & 15'h3fff);
  logic [3:0] table0_value;
  assign table0_value[0] = |(table0_hit & 15'h5555);
  assign table0_value[1] = |(table0_hit & 15'h6666);
  assign table0_value[2] = |(table0_hit & 15'h7878);
  assign table0_value[3] = |(table0_hit & 15'h7f80);

  // Medium rate, PQUANT 5 to 12
  logic [14:0] table1_hit;
  assign table1_hit[0] = bits[5:2] == 4'b1110;
  assign table1_hit[1] = bits[5:3] == 3'b000;
  assign table1_hit[2] = bits[5:2] == 4'b1000;
  assign table1_hit[3] = bits[5:2] == 4'b1111;
  assign table1_hit[4] = bits[5:2] == 4'b1010;
  assign table1_hit[5] = bits[5:1] == 5'b00100;
  assign table1_hit[6] = bits[5:1] == 5'b10111;
  assign table1_hit[7] = bits[5:2] == 4'b1101;
  assign table1_hit[8] = bits[5:1] == 5'b00101;
  assign table1_hit[9] = bits[5:2] == 4'b1001;
  assign table1_hit[10] = bits[5:1] == 5'b11001;
  assign table1_hit[11] = bits[5:2] == 4'b0011;
  assign table1_hit[12] = bits[5:1] == 5'b11000;
  assign table1_hit[13] = bits[5:1] == 5'b10110;
  assign table1_hit[14] = bits[5:4] == 2'b01;
  logic [2:0] table1_length;
  assign table1_length[0] = |(table1_hit & 15'h3562);
  assign table1_length[1] = |(table1_hit & 15'h4002);
  assign table1_length[2] = |(table1_hit & 15'h3ffd);
  logic [3:0] table1_value;
  assign table1_value[0] = |(table1_hit & 15'h5555);
  assign table1_value[1] = |(table1_hit & 15'h6666);
  assign table1_value[2] = |(table1_hit & 15'h7878);
  assign table1_value[3] = |(table1_hit & 15'h7f80);

  // Low rate, PQUANT 13 and above
  logic [14:0] table2_hit;
  assign table2_hit[0] = bits[5:3] == 3'b101;
  assign table2_hit[1] = bits[5:3] == 3'b110;
  assign table2_hit[2] = bits[5:2] == 4'b0010;
  assign table2_hit[3] = bits[5:3] == 3'b010;
  assign table2_hit[4] = bits[5:2] == 4'b1000;
  assign table2_hit[5] = bits[5:1] == 5'b00000;
  assign table2_hit[6] = bits[5:1] == 5'b11100;
  assign table2_hit[7] = bits[5:3] == 3'b011;
  assign table2_hit[8] = bits[5:1] == 5'b00001;
  assign table2_hit[9] = bits[5:2] == 4'b0011;
  assign table2_hit[10] = bits[5:1] == 5'b11101;
  assign table2_hit[11] = bits[5:2] == 4'b0001;
  assign table2_hit[12] = bits[5:1] == 5'b10011;
  assign table2_hit[13] = bits[5:1] == 5'b10010;
  assign table2_hit[14] = bits[5:2] == 4'b1111;
  logic [2:0] table2_length;
  assign table2_length[0] = |(table2_hit & 15'h35eb);
  assign table2_length[1] = |(table2_hit & 15'h8b);
  assign table2_length[2] = |(table2_hit & 15'h7f74);
  logic [3:0] table2_value;
  assign table2_value[0] = |(table2_hit & 15'h5555);
  assign table2_value[1] = |(table2_hit & 15'h6666);
  assign table2_value[2] = |(table2_hit & 15'h7878);
  assign table2_value[3] = |(table2_hit & 15'h7f80);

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
