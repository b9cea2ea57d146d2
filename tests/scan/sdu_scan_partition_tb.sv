module sdu_scan_partition_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic scan_mode;
  logic scan_in;
  logic scan_out;
  logic done;
  logic passed;

  `SCAN_LEVEL dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sdu_scan_chain #(.INDEX(0)) u_chain (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .passed(passed)
  );

  // shift mode at 100 MHz
  initial begin
    clk = 0;
    rst_n = 1;
    scan_en = 1;
    scan_mode = 1;
    forever begin
      #5 clk = ~clk;
    end
  end

  initial begin
    wait (done);
    if (passed) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL: 1 of 1 chains");
    $fatal(1, "scan shift check failed");
  end

endmodule
