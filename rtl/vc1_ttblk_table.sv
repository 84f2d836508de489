// VC-1 block transform type tables

module vc1_ttblk_table (
  input  logic [4:0] bits,
  input  logic [1:0] select,
  output logic       hit,
  output logic [2:0] length,
  output logic [2:0] value
);

  // High rate, PQUANT below 5
  logic [7:0] table0_hit;
  assign table0_hit[0] = bits[4:3] == 2'b00;
  assign table0_hit[1] = bits[4:3] == 2'b01;
  assign table0_hit[2] = bits[4:3] == 2'b11;
  assign table0_hit[3] = bits[4:2] == 3'b101;
  assign table0_hit[4] = bits[4:0] == 5'b10000;
  assign table0_hit[5] = bits[4:0] == 5'b10001;
  assign table0_hit[6] = bits[4:0] == 5'b10010;
  assign table0_hit[7] = bits[4:0] == 5'b10011;
  logic [2:0] table0_length;
  assign table0_length[0] = |(table0_hit & 8'hf8);
  assign table0_length[1] = |(table0_hit & 8'hf);
  assign table0_length[2] = |(table0_hit & 8'hf0);
  logic [2:0] table0_value;
  assign table0_value[0] = |(table0_hit & 8'ha9);
  assign table0_value[1] = |(table0_hit & 8'h1b);
  assign table0_value[2] = |(table0_hit & 8'hca);

  // Medium rate, PQUANT 5 to 12
  logic [7:0] table1_hit;
  assign table1_hit[0] = bits[4:3] == 2'b11;
  assign table1_hit[1] = bits[4:2] == 3'b000;
  assign table1_hit[2] = bits[4:2] == 3'b001;
  assign table1_hit[3] = bits[4:2] == 3'b010;
  assign table1_hit[4] = bits[4:2] == 3'b011;
  assign table1_hit[5] = bits[4:2] == 3'b101;
  assign table1_hit[6] = bits[4:1] == 4'b1000;
  assign table1_hit[7] = bits[4:1] == 4'b1001;
  logic [2:0] table1_length;
  assign table1_length[0] = |(table1_hit & 8'h3e);
  assign table1_length[1] = |(table1_hit & 8'h3f);
  assign table1_length[2] = |(table1_hit & 8'hc0);
  logic [2:0] table1_value;
  assign table1_value[0] = |(table1_hit & 8'h5c);
  assign table1_value[1] = |(table1_hit & 8'hb8);
  assign table1_value[2] = |(table1_hit & 8'h2e);

  // Low rate, PQUANT 13 and above
  logic [7:0] table2_hit;
  assign table2_hit[0] = bits[4:3] == 2'b01;
  assign table2_hit[1] = bits[4:2] == 3'b000;
  assign table2_hit[2] = bits[4:2] == 3'b001;
  assign table2_hit[3] = bits[4:2] == 3'b100;
  assign table2_hit[4] = bits[4:2] == 3'b110;
  assign table2_hit[5] = bits[4:2] == 3'b111;
  assign table2_hit[6] = bits[4:1] == 4'b1010;
  assign table2_hit[7] = bits[4:1] == 4'b1011;
  logic [2:0] table2_length;
  assign table2_length[0] = |(table2_hit & 8'h3e);
  assign table2_length[1] = |(table2_hit & 8'h3f);
  assign table2_length[2] = |(table2_hit & 8'hc0);
  logic [2:0] table2_value;
  assign table2_value[0] = |(table2_hit & 8'h6c);
  assign table2_value[1] = |(table2_hit & 8'hc6);
  assign table2_value[2] = |(table2_hit & 8'h36);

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
