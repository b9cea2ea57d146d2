module sdu_top
  import sdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // commit port
  input  logic [1:0]   cmt_valid,
  input  logic [3:0]   cmt_addr,
  output logic         cmt_sdu_ready,

  // two banks, bank 0 with two parity words
  output logic         bank0_valid,
  output logic [15:0]  bank0_par,
  input  logic         bank0_ready,
  output logic         bank1_valid,
  output logic [1:0]   bank1_way,
  input  logic         bank1_ready,

  // L2, APB and scan
  output logic [1:0]   l2_req_valid,
  input  logic         l2_agent_ready,
  input  logic         apb_psel,
  input  logic [1:0]   scan_in,
  output logic         debug_valid
);
endmodule
