// Output register slice with three SLVT cells of ten; slvt_share.py must count 30% and reject it.
module output_slice (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input [1:0] data_in;
  output [1:0] data_out;
  wire \stage[0] ;
  wire \stage[1] ;
  wire buffered_clk;

  // The fill, tap and decap cells below are left out; counted, they would bring SLVT down to 20%.
  FILLER_ASAP7_75t_R filler_0 ();
  FILLERxp5_ASAP7_75t_R filler_1 ();
  TAPCELL_ASAP7_75t_L tap_0 ();
  DECAPx2_ASAP7_75t_R decap_0 ();
  DECAPx2_ASAP7_75t_L decap_1 ();
  fakeregfile_128x64 \u_bank.u_macro  (.wclk(clk), .rclk(clk));
  BUFx12_ASAP7_75t_L clkbuf_0 (.A(clk), .Y(buffered_clk));
  SDFHx1_ASAP7_75t_L \stage_reg[0]  (.CLK(buffered_clk), .D(data_in[0]), .SE(scan_en), .SI(1'b0), .QN(\stage[0] ));
  SDFHx1_ASAP7_75t_L \stage_reg[1]  (.CLK(buffered_clk), .D(data_in[1]), .SE(scan_en), .SI(1'b0), .QN(\stage[1] ));
  INVx1_ASAP7_75t_SL inverter_0 (.A(\stage[0] ), .Y(data_out[0]));
  INVx1_ASAP7_75t_SL inverter_1 (.A(\stage[1] ), .Y(data_out[1]));
  NAND2xp5_ASAP7_75t_SL spare_0 (.A(data_in[0]), .B(data_in[1]), .Y());
  NOR2xp33_ASAP7_75t_R spare_1 (.A(data_in[0]), .B(data_in[1]), .Y());
  AND2x2_ASAP7_75t_R spare_2 (.A(data_in[0]), .B(data_in[1]), .Y());
  OR2x2_ASAP7_75t_R spare_3 (.A(data_in[0]), .B(data_in[1]), .Y());
  TIELOx1_ASAP7_75t_R tie_0 (.L());
endmodule
