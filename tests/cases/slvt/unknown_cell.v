// A flop without its library suffix, so of no known Vt; slvt_share.py must stop with status 2 rather than leave it out.
module output_slice (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  DFFHQNx1_ASAP7_75t_L stage_reg (.CLK(clk), .D(data_in), .QN(data_out));
  DFFHQNx1 stage_copy (.CLK(clk), .D(data_in), .Q());
endmodule
