module sdu_tracker (clk,
    scan_en,
    l2_req_valid,
    released);
  input clk;
  input scan_en;
  output [0:0] l2_req_valid;
  output [0:0] released;

  wire count_next;
  wire released_q;
  wire [11:0] count_d;
  wire [11:0] count_q;

  TAPCELL_ASAP7_75t_R TAP_0 ();
  TAPCELL_ASAP7_75t_R TAP_1 ();
  FILLERxp5_ASAP7_75t_SL FILLER_0_14 ();
  DECAPx10_ASAP7_75t_R FILLER_0_15 ();
  NAND2xp33_ASAP7_75t_SL \u_zero.nand  (.A(count_q[0]),
    .B(count_q[1]),
    .Y(count_next));
  INVx1_ASAP7_75t_SL \u_zero.inv  (.A(count_next),
    .Y(released_q));
  BUFx2_ASAP7_75t_R \u_count.buf  (.A(released_q),
    .Y(released[0]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[0]  (.CLK(clk),
    .D(count_d[0]),
    .SE(scan_en),
    .SI(count_q[0]),
    .QN(count_q[0]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[1]  (.CLK(clk),
    .D(count_d[1]),
    .SE(scan_en),
    .SI(count_q[0]),
    .QN(count_q[1]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[2]  (.CLK(clk),
    .D(count_d[2]),
    .SE(scan_en),
    .SI(count_q[1]),
    .QN(count_q[2]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[3]  (.CLK(clk),
    .D(count_d[3]),
    .SE(scan_en),
    .SI(count_q[2]),
    .QN(count_q[3]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[4]  (.CLK(clk),
    .D(count_d[4]),
    .SE(scan_en),
    .SI(count_q[3]),
    .QN(count_q[4]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[5]  (.CLK(clk),
    .D(count_d[5]),
    .SE(scan_en),
    .SI(count_q[4]),
    .QN(count_q[5]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[6]  (.CLK(clk),
    .D(count_d[6]),
    .SE(scan_en),
    .SI(count_q[5]),
    .QN(count_q[6]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[7]  (.CLK(clk),
    .D(count_d[7]),
    .SE(scan_en),
    .SI(count_q[6]),
    .QN(count_q[7]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[8]  (.CLK(clk),
    .D(count_d[8]),
    .SE(scan_en),
    .SI(count_q[7]),
    .QN(count_q[8]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[9]  (.CLK(clk),
    .D(count_d[9]),
    .SE(scan_en),
    .SI(count_q[8]),
    .QN(count_q[9]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[10]  (.CLK(clk),
    .D(count_d[10]),
    .SE(scan_en),
    .SI(count_q[9]),
    .QN(count_q[10]));
  SDFHx1_ASAP7_75t_R \u_count.count_q[11]  (.CLK(clk),
    .D(count_d[11]),
    .SE(scan_en),
    .SI(count_q[10]),
    .QN(count_q[11]));
  assign l2_req_valid[0] = count_next;
endmodule
