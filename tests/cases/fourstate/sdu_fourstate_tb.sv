`timescale 1ns/1ps

module sdu_fourstate_tb;

  localparam realtime CLK_PERIOD = 1.111ns;
  localparam realtime PCLK_PERIOD = 10ns;
  // pclk is offset so that no edge of the two clocks ever meets
  localparam realtime PCLK_OFFSET = 0.3ns;
  localparam int READY_TIMEOUT = 2000;
  localparam int APB_TIMEOUT = 64;
  localparam int COMMIT_CREDITS = 16;
  localparam int L2_CREDITS = 4;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;

  logic [1:0]   cmt_valid;
  logic [91:0]  cmt_addr;
  logic [127:0] cmt_data;
  logic [15:0]  cmt_mask;
  logic [1:0]   cmt_fence;
  logic [1:0]   cmt_credit;
  logic         cmt_core_ready;
  logic         cmt_sdu_ready;

  logic         bank0_valid;
  logic [5:0]   bank0_set;
  logic [1:0]   bank0_way;
  logic         bank0_half;
  logic [255:0] bank0_data;
  logic [31:0]  bank0_be;
  logic [31:0]  bank0_par;
  logic         bank0_ready;
  logic         bank1_valid;
  logic [5:0]   bank1_set;
  logic [1:0]   bank1_way;
  logic         bank1_half;
  logic [255:0] bank1_data;
  logic [31:0]  bank1_be;
  logic [31:0]  bank1_par;
  logic         bank1_ready;
  logic         bank2_valid;
  logic [5:0]   bank2_set;
  logic [1:0]   bank2_way;
  logic         bank2_half;
  logic [255:0] bank2_data;
  logic [31:0]  bank2_be;
  logic [31:0]  bank2_par;
  logic         bank2_ready;
  logic         bank3_valid;
  logic [5:0]   bank3_set;
  logic [1:0]   bank3_way;
  logic         bank3_half;
  logic [255:0] bank3_data;
  logic [31:0]  bank3_be;
  logic [31:0]  bank3_par;
  logic         bank3_ready;

  logic [1:0]   l2_req_valid;
  logic [17:0]  l2_req_id;
  logic [79:0]  l2_req_line;
  logic [1:0]   l2_req_credit;
  logic [1:0]   l2_ack_valid;
  logic [17:0]  l2_ack_id;
  logic [3:0]   l2_ack_way;
  logic [1:0]   l2_prb_valid;
  logic [79:0]  l2_prb_line;
  logic [1:0]   l2_prb_credit;
  logic [1:0]   l2_prs_valid;
  logic         l2_sdu_ready;
  logic         l2_agent_ready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en;
  logic         scan_mode;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;

  sdu_top u_dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int clk_cycle;
  int pclk_cycle;

  always @(posedge clk) clk_cycle++;
  always @(posedge pclk) pclk_cycle++;

  // findings
  int    failures;
  int    unknown_samples[string];
  int    first_unknown[string];
  string first_value[string];
  bit    clk_checking;
  bit    pclk_checking;
  int    clk_release;
  int    pclk_release;
  int    clk_checked;
  int    pclk_checked;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
  endtask

  task automatic expect_known(input string name, input bit unknown, input string value, input bit on_pclk);
    int cycle;
    int since;
    cycle = on_pclk ? pclk_cycle : clk_cycle;
    since = on_pclk ? pclk_cycle - pclk_release : clk_cycle - clk_release;
    if (!unknown) begin
      return;
    end
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      first_unknown[name] = cycle;
      first_value[name] = value;
      fail($sformatf("%s unknown in %s cycle %0d, %0d cycles after %s rose: %s", name,
                     on_pclk ? "pclk" : "clk", cycle, since, on_pclk ? "presetn" : "rst_n", value));
    end
    unknown_samples[name]++;
  endtask

  `define EXPECT_CLK(signal) expect_known(`"signal`", $isunknown(signal), $sformatf("'b%b", signal), 1'b0)
  `define EXPECT_BANK(k) \
    `EXPECT_CLK(bank``k``_set); \
    `EXPECT_CLK(bank``k``_way); \
    `EXPECT_CLK(bank``k``_half); \
    `EXPECT_CLK(bank``k``_data); \
    `EXPECT_CLK(bank``k``_be); \
    `EXPECT_CLK(bank``k``_par)
  `define EXPECT_PCLK(signal) expect_known(`"signal`", $isunknown(signal), $sformatf("'h%h", signal), 1'b1)

  // clk domain outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checked++;
      `EXPECT_CLK(cmt_credit);
      `EXPECT_CLK(cmt_sdu_ready);
      `EXPECT_CLK(bank0_valid);
      `EXPECT_CLK(bank1_valid);
      `EXPECT_CLK(bank2_valid);
      `EXPECT_CLK(bank3_valid);
      `EXPECT_CLK(l2_req_valid);
      `EXPECT_CLK(l2_prb_credit);
      `EXPECT_CLK(l2_prs_valid);
      `EXPECT_CLK(l2_sdu_ready);
      `EXPECT_CLK(scan_out);

      // data with its valid
      if (bank0_valid === 1'b1) begin
        `EXPECT_BANK(0);
      end
      if (bank1_valid === 1'b1) begin
        `EXPECT_BANK(1);
      end
      if (bank2_valid === 1'b1) begin
        `EXPECT_BANK(2);
      end
      if (bank3_valid === 1'b1) begin
        `EXPECT_BANK(3);
      end
      if (l2_req_valid[0] === 1'b1) begin
        `EXPECT_CLK(l2_req_id[8:0]);
        `EXPECT_CLK(l2_req_line[39:0]);
      end
      if (l2_req_valid[1] === 1'b1) begin
        `EXPECT_CLK(l2_req_id[17:9]);
        `EXPECT_CLK(l2_req_line[79:40]);
      end
    end
  end

  // apb outputs
  always @(negedge pclk) begin
    if (pclk_checking) begin
      pclk_checked++;
      `EXPECT_PCLK(apb_pready);
      `EXPECT_PCLK(apb_pslverr);
      if (apb_pready === 1'b1) begin
        `EXPECT_PCLK(apb_prdata);
      end
    end
  end

  // credits returned by the unit
  int commit_credits;
  int probe_credits;

  always @(negedge clk) begin
    if (clk_checking) begin
      commit_credits += (cmt_credit[0] === 1'b1) + (cmt_credit[1] === 1'b1);
      probe_credits += (l2_prb_credit[0] === 1'b1) + (l2_prb_credit[1] === 1'b1);
    end
  end

  // register reads, apb phases driven at the falling edge
  int reads;

  task automatic apb_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("read of %s at 'h%03h not completed in %0d pclk cycles", name, address, APB_TIMEOUT));
    end else begin
      $display("read %s 'h%03h: 'h%h, pslverr %b, %0d wait states", name, address, apb_prdata, apb_pslverr, waits);
      reads++;
      if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
        fail($sformatf("read of %s gave 'h%h with pslverr %b, expected 'h%h", name, apb_prdata, apb_pslverr, expected));
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wait_high(input string name, ref logic signal);
    int cycles;
    cycles = 0;
    while (signal !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (signal !== 1'b1) begin
      fail($sformatf("%s not high %0d clk cycles after rst_n rose", name, READY_TIMEOUT));
    end else begin
      $display("%s high in clk cycle %0d, %0d cycles after rst_n rose", name, clk_cycle, clk_cycle - clk_release);
    end
  endtask

  // The design's assertions and unique-case checks are held off until the reset has reached every register,
  // eight cycles by the interface specification, because their disable conditions do not cover a reset that
  // is still unknown. Type 255 takes in the unique and priority checks, which $assertoff leaves on.
  localparam int RESET_REACH_CYCLES = 8;
  localparam int ASSERT_ON = 3;
  localparam int ASSERT_OFF = 4;
  localparam int ALL_TYPES = 255;
  localparam int ALL_DIRECTIVES = 7;

  initial begin
    $assertcontrol(ASSERT_OFF, ALL_TYPES, ALL_DIRECTIVES, 0, u_dut);
    repeat (RESET_REACH_CYCLES) @(posedge clk);
    @(negedge clk);
    $assertcontrol(ASSERT_ON, ALL_TYPES, ALL_DIRECTIVES, 0, u_dut);
  end

  int start_unknown;
  string unknown_names;
  int reset_cycles;
  int apb_reset_cycles;
  int tail_cycles;

  // apb reset
  initial begin
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles)) begin
      apb_reset_cycles = 8;
    end
    repeat (apb_reset_cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    pclk_release = pclk_cycle;
    pclk_checking = 1'b1;
  end

  initial begin
    rst_n = 1'b0;
    cmt_valid = '0;
    cmt_addr = '0;
    cmt_data = '0;
    cmt_mask = '0;
    cmt_fence = '0;
    cmt_core_ready = 1'b0;
    {bank3_ready, bank2_ready, bank1_ready, bank0_ready} = '0;
    l2_req_credit = '0;
    l2_ack_valid = '0;
    l2_ack_id = '0;
    l2_ack_way = '0;
    l2_prb_valid = '0;
    l2_prb_line = '0;
    l2_agent_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 32;
    end
    if (!$value$plusargs("tail_cycles=%d", tail_cycles)) begin
      tail_cycles = 256;
    end

    // every register must start unknown, or the run shows nothing
    #(CLK_PERIOD / 4);
    start_unknown = $isunknown(cmt_credit) + $isunknown(cmt_sdu_ready) + $isunknown(l2_req_valid)
                  + $isunknown(l2_prb_credit) + $isunknown(l2_prs_valid) + $isunknown(l2_sdu_ready)
                  + $isunknown(bank0_valid) + $isunknown(bank1_valid) + $isunknown(bank2_valid)
                  + $isunknown(bank3_valid) + $isunknown(apb_pready) + $isunknown(apb_pslverr);
    $display("%0d of 12 registered control outputs unknown before the first clock edge", start_unknown);
    if (start_unknown == 0) begin
      fail("no control output starts unknown, so the simulator did not start the registers at X");
    end

    // core reset, long enough by default that the apb side is reset before the clk side leaves reset
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_release = clk_cycle;
    clk_checking = 1'b1;
    $display("rst_n rose in clk cycle %0d, presetn %s", clk_cycle, presetn ? "already high" : "still low");

    // neighbours out of reset
    repeat (4) @(negedge clk);
    cmt_core_ready = 1'b1;
    l2_agent_ready = 1'b1;
    {bank3_ready, bank2_ready, bank1_ready, bank0_ready} = '1;

    wait_high("l2_sdu_ready", l2_sdu_ready);
    @(negedge clk);
    repeat (L2_CREDITS) begin
      l2_req_credit = 2'b11;
      @(negedge clk);
    end
    l2_req_credit = 2'b00;

    wait_high("cmt_sdu_ready", cmt_sdu_ready);
    repeat (COMMIT_CREDITS) @(negedge clk);

    // every register at its reset value
    apb_read("LIMIT_EPOCHS", 12'h000, 32'd8);
    apb_read("LIMIT_PENDING", 12'h004, 32'd36);
    apb_read("LIMIT_SQ", 12'h008, 32'd33);
    apb_read("STALL_EPOCH", 12'h010, 32'd0);
    apb_read("STALL_PENDING", 12'h014, 32'd0);
    apb_read("STALL_SQ", 12'h018, 32'd0);
    apb_read("ERROR", 12'h020, 32'd0);
    apb_read("STATUS", 12'h024, 32'h101);

    repeat (tail_cycles) @(negedge clk);
    clk_checking = 1'b0;
    pclk_checking = 1'b0;

    if (commit_credits != COMMIT_CREDITS) begin
      fail($sformatf("%0d commit credits returned, expected %0d", commit_credits, COMMIT_CREDITS));
    end
    if (probe_credits != 8) begin
      fail($sformatf("%0d probe credits returned, expected 8", probe_credits));
    end

    // summary
    unknown_names = unknown_samples.num() == 0 ? " none" : "";
    foreach (unknown_samples[name]) begin
      unknown_names = {unknown_names, " ", name};
      $display("unknown %s in %0d samples from cycle %0d, first %s", name, unknown_samples[name],
               first_unknown[name], first_value[name]);
    end
    $display("checked %0d clk cycles from rst_n rising and %0d pclk cycles from presetn rising, %0d of 8 reads",
             clk_checked, pclk_checked, reads);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d findings, unknown:%s", failures, unknown_names);
      $fatal(1, "four-state check failed");
    end
  end

  initial begin
    #50us;
    $display("FOURSTATE FAIL: the run did not end in 50 us");
    $fatal(1, "four-state check timed out");
  end

endmodule
