module sdu_top (apb_psel,
    bank0_valid,
    clk,
    cmt_valid,
    l2_req_valid,
    rst_n);
  input apb_psel;
  output bank0_valid;
  input clk;
  input cmt_valid;
  output l2_req_valid;
  input rst_n;

  wire steer_n;
  wire steer_q;
  wire [2:0] hold;

  TAPCELL_ASAP7_75t_R TAP_0 ();
  BUFx2_ASAP7_75t_R \u_steer.buf  (.A(cmt_valid),
    .Y(steer_n));
  INVx1_ASAP7_75t_SL \u_steer.inv  (.A(steer_n),
    .Y(steer_q));
  BUFx2_ASAP7_75t_R \u_steer.hold[0]  (.A(steer_q),
    .Y(hold[0]));
  BUFx2_ASAP7_75t_R \u_steer.hold[1]  (.A(hold[0]),
    .Y(hold[1]));
  BUFx2_ASAP7_75t_R \u_steer.hold[2]  (.A(hold[1]),
    .Y(hold[2]));
  sdu_tracker u_tracker (.clk(clk),
    .l2_req_valid(l2_req_valid));
  sdu_slice u_slice0 (.clk(clk),
    .bank_valid(bank0_valid));
  sdu_slice u_slice1 (.clk(clk));
  sdu_slice u_slice2 (.clk(clk));
  sdu_slice u_slice3 (.clk(clk));
endmodule
