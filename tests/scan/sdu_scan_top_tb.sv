module sdu_scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 7;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;

  sdu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    sdu_scan_chain #(.INDEX(chain)) u_chain (
      .clk(clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain])
    );
  end

  // shift mode, both clocks at 100 MHz and in phase
  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 1;
    presetn = 1;
    scan_en = 1;
    scan_mode = 1;
    forever begin
      #5;
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  initial begin
    wait (&done);
    if (&passed) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", CHAINS - $countones(passed), CHAINS);
    $fatal(1, "scan shift check failed");
  end

endmodule
