// Lookahead case for scripts/check_reset_structure.py --lookahead 'u_grant*': the first plain
// stage reaches the granting flop u_grant through u_grant_gate, which is allowed, and the
// plain flop u_other through u_other_gate, which must be reported.
module reset_top(clk, rst_pin, test_mode, scan_en, data, grant_n, other_n, late_n);
  input clk;
  input rst_pin;
  input test_mode;
  input scan_en;
  input data;
  output grant_n;
  output other_n;
  output late_n;
  wire clk;
  wire rst_pin;
  wire test_mode;
  wire scan_en;
  wire data;
  wire grant_n;
  wire other_n;
  wire late_n;
  wire tie_high;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire sync_mux_n;
  wire sync_rst_n;
  wire first_n;
  wire first;
  wire grant_d;
  wire other_d;
  wire second_n;
  wire second;
  TIEHIx1_ASAP7_75t_L u_tie (
    .H(tie_high)
  );
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK(clk),
    .D(tie_high),
    .QN(stage1_n),
    .RESETN(rst_pin),
    .SETN(tie_high)
  );
  INVx1_ASAP7_75t_R u_stage1_inv (
    .A(stage1_n),
    .Y(stage1)
  );
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK(clk),
    .D(stage1),
    .QN(stage2_n),
    .RESETN(rst_pin),
    .SETN(tie_high)
  );
  NOR2x1_ASAP7_75t_R u_mux_low (
    .A(stage2_n),
    .B(test_mode),
    .Y(sync_mux_n)
  );
  AO21x1_ASAP7_75t_R u_mux (
    .A1(test_mode),
    .A2(rst_pin),
    .B(sync_mux_n),
    .Y(sync_rst_n)
  );
  BUFx2_ASAP7_75t_R u_first_buf (
    .A(sync_rst_n),
    .Y(first)
  );
  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(first),
    .QN(first_n)
  );
  AND2x2_ASAP7_75t_R u_grant_gate (
    .A(first_n),
    .B(data),
    .Y(grant_d)
  );
  DFFHQNx1_ASAP7_75t_L u_grant (
    .CLK(clk),
    .D(grant_d),
    .QN(grant_n)
  );
  AND2x2_ASAP7_75t_R u_other_gate (
    .A(first_n),
    .B(data),
    .Y(other_d)
  );
  DFFHQNx1_ASAP7_75t_L u_other (
    .CLK(clk),
    .D(other_d),
    .QN(other_n)
  );
  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_n),
    .QN(second_n)
  );
  INVx1_ASAP7_75t_R u_second_inv (
    .A(second_n),
    .Y(second)
  );
  DFFHQNx1_ASAP7_75t_L u_late (
    .CLK(clk),
    .D(second),
    .QN(late_n)
  );
endmodule
