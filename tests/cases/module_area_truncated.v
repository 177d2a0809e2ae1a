module ssbs_accumulator_file(clk, read_data);
  input clk;
  output read_data;
  wire read_data;
  TIELOx1_ASAP7_75t_L _0_ (
    .L(read_data)
  );
endmodule

module ssbs(clk, read_data);
  input clk;
  output read_data;
  ssbs_accumulator_file u_accumulator_file (
    .clk(clk),
    .read_data(read_data)
