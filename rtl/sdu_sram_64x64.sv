module sdu_sram_64x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Each port is clocked only in a cycle that uses it, because the macro's clock pins take
  // most of the block's power. The macro keeps its enables, so that it acts the same while
  // scan_mode holds both clocks on.
  logic read_clk;
  logic write_clk;

  sdu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_mode),
    .gated_clk(read_clk)
  );

  sdu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_mode),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
