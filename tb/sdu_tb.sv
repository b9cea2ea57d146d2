module sdu_tb;
  import sdu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // beats may still leave for a few cycles while the core reset is synchronized inside the unit
  localparam int RESET_GRACE = 8;

  // clk cycles allowed for a limit to cross from the pclk domain
  localparam int LIMIT_DELIVERY = 320;

  localparam bit [11:0] REG_LIMIT_EPOCHS = 12'h000;
  localparam bit [11:0] REG_LIMIT_PENDING = 12'h004;
  localparam bit [11:0] REG_LIMIT_SQ = 12'h008;
  localparam bit [11:0] REG_STALL_EPOCH = 12'h010;
  localparam bit [11:0] REG_STALL_PENDING = 12'h014;
  localparam bit [11:0] REG_STALL_SQ = 12'h018;
  localparam bit [11:0] REG_ERROR = 12'h020;
  localparam bit [11:0] REG_STATUS = 12'h024;

  localparam bit [31:0] ERROR_UNEXPECTED_ACK = 32'h1;
  localparam bit [31:0] ERROR_PROBE_OVERFLOW = 32'h2;
  localparam bit [31:0] ERROR_CREDIT_OVERFLOW = 32'h4;
  localparam bit [31:0] ERROR_COMMIT_OVERFLOW = 32'h8;

  // clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // commit port
  logic [1:0] cmt_valid;
  logic [91:0] cmt_addr;
  logic [127:0] cmt_data;
  logic [15:0] cmt_mask;
  logic [1:0] cmt_fence;
  logic [1:0] cmt_credit;
  logic cmt_core_ready;
  logic cmt_sdu_ready;

  // bank ports, bank k in element k
  logic bank_valid [4];
  logic [5:0] bank_set [4];
  logic [1:0] bank_way [4];
  logic bank_half [4];
  logic [255:0] bank_data [4];
  logic [31:0] bank_be [4];
  logic [31:0] bank_par [4];
  logic bank_ready [4];

  // l2 port
  logic [1:0] l2_req_valid;
  logic [17:0] l2_req_id;
  logic [79:0] l2_req_line;
  logic [1:0] l2_req_credit;
  logic [1:0] l2_ack_valid;
  logic [17:0] l2_ack_id;
  logic [3:0] l2_ack_way;
  logic [1:0] l2_prb_valid;
  logic [79:0] l2_prb_line;
  logic [1:0] l2_prb_credit;
  logic [1:0] l2_prs_valid;
  logic l2_sdu_ready;
  logic l2_agent_ready;

  // apb port
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan
  logic scan_en;
  logic scan_mode;
  logic [6:0] scan_in;
  logic [6:0] scan_out;

  sdu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cmt_valid(cmt_valid),
    .cmt_addr(cmt_addr),
    .cmt_data(cmt_data),
    .cmt_mask(cmt_mask),
    .cmt_fence(cmt_fence),
    .cmt_credit(cmt_credit),
    .cmt_core_ready(cmt_core_ready),
    .cmt_sdu_ready(cmt_sdu_ready),
    .bank0_valid(bank_valid[0]),
    .bank0_set(bank_set[0]),
    .bank0_way(bank_way[0]),
    .bank0_half(bank_half[0]),
    .bank0_data(bank_data[0]),
    .bank0_be(bank_be[0]),
    .bank0_par(bank_par[0]),
    .bank0_ready(bank_ready[0]),
    .bank1_valid(bank_valid[1]),
    .bank1_set(bank_set[1]),
    .bank1_way(bank_way[1]),
    .bank1_half(bank_half[1]),
    .bank1_data(bank_data[1]),
    .bank1_be(bank_be[1]),
    .bank1_par(bank_par[1]),
    .bank1_ready(bank_ready[1]),
    .bank2_valid(bank_valid[2]),
    .bank2_set(bank_set[2]),
    .bank2_way(bank_way[2]),
    .bank2_half(bank_half[2]),
    .bank2_data(bank_data[2]),
    .bank2_be(bank_be[2]),
    .bank2_par(bank_par[2]),
    .bank2_ready(bank_ready[2]),
    .bank3_valid(bank_valid[3]),
    .bank3_set(bank_set[3]),
    .bank3_way(bank_way[3]),
    .bank3_half(bank_half[3]),
    .bank3_data(bank_data[3]),
    .bank3_be(bank_be[3]),
    .bank3_par(bank_par[3]),
    .bank3_ready(bank_ready[3]),
    .l2_req_valid(l2_req_valid),
    .l2_req_id(l2_req_id),
    .l2_req_line(l2_req_line),
    .l2_req_credit(l2_req_credit),
    .l2_ack_valid(l2_ack_valid),
    .l2_ack_id(l2_ack_id),
    .l2_ack_way(l2_ack_way),
    .l2_prb_valid(l2_prb_valid),
    .l2_prb_line(l2_prb_line),
    .l2_prb_credit(l2_prb_credit),
    .l2_prs_valid(l2_prs_valid),
    .l2_sdu_ready(l2_sdu_ready),
    .l2_agent_ready(l2_agent_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sdu_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // models
  sdu_tb_random random;
  sdu_tb_directory directory;
  sdu_tb_reference reference;
  sdu_tb_core core;
  sdu_tb_l2 l2;
  sdu_tb_bank banks [4];
  bit models_ready;

  string test_name;
  int seed;
  longint cycle;
  longint watchdog;
  int reset_cycles;
  bit first_reset_done;
  bit apb_reset_done;
  int fresh_count [4];
  int status_convention;
  int probe_lanes;
  int probe_credits;
  real reset_low_ns;

  // background traffic settings
  bit traffic_on;
  int traffic_fence;
  int traffic_zero;
  int traffic_fresh;
  int traffic_idle;
  int traffic_lane1;
  int traffic_full;
  bit [39:0] pool [$];

  // background register reads
  bit poll_on;

  // actions taken in the cycle of the first beat of a watched line
  bit trigger_armed;
  int trigger_probe_delay;
  int trigger_probe_lane;
  int trigger_hold;
  int trigger_store_count;

  // bank outputs that a reset leaves, judged up to each bank's first beat after it
  bit bank_fresh [4];
  bit reset_image_valid;
  int reset_image_bank;
  logic [328:0] reset_image;

  // The design's assertions stay off until the first reset has acted, because
  // netlist and random-start runs begin with every register at a random value.
  initial begin
    $assertoff;
    repeat (16) @(posedge clk);
    $asserton;
  end

  initial begin
    models_ready = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    sdu_tb_log::max_errors = 3;
    void'($value$plusargs("max_errors=%d", sdu_tb_log::max_errors));
    sdu_tb_log::errors = 0;
    sdu_tb_log::cycle = 0;
    sdu_tb_log::quiet = 0;

    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    directory = new();
    reference = new(directory);
    core = new(reference, random);
    l2 = new(directory, reference, random);
    l2.trace = $test$plusargs("trace");
    if ($test$plusargs("probe_port=single")) begin
      l2.single_probe_port();
    end
    probe_lanes = l2.probe_lanes;
    probe_credits = l2.probe_credits;
    void'($value$plusargs("probe_lanes=%d", probe_lanes));
    void'($value$plusargs("probe_credits=%d", probe_credits));
    l2.limit_probes(probe_lanes, probe_credits);
    probe_lanes = l2.probe_lanes;
    reset_low_ns = 0.0;
    void'($value$plusargs("reset_low_ns=%f", reset_low_ns));
    directory.trace = l2.trace;
    for (int k = 0; k < 4; k++) begin
      banks[k] = new(k, reference, random);
      fresh_count[k] = 0;
    end
    cycle = 0;
    watchdog = 200000;
    reset_cycles = 0;
    first_reset_done = 0;
    apb_reset_done = 0;
    status_convention = -1;
    traffic_on = 0;
    poll_on = 0;
    feed_on = 0;
    trigger_armed = 0;
    trigger_probe_delay = -1;
    trigger_probe_lane = 0;
    trigger_hold = 0;
    trigger_store_count = 0;
    bank_fresh = '{0, 0, 0, 0};
    reset_image_valid = 0;
    reset_image_bank = 0;
    reset_image = '0;
    traffic_fence = 40;
    traffic_zero = 20;
    traffic_fresh = 100;
    traffic_idle = 100;
    traffic_lane1 = 50;
    traffic_full = 300;

    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    cmt_valid = '0;
    cmt_addr = '0;
    cmt_data = '0;
    cmt_mask = '0;
    cmt_fence = '0;
    cmt_core_ready = 0;
    l2_req_credit = '0;
    l2_ack_valid = '0;
    l2_ack_id = '0;
    l2_ack_way = '0;
    l2_prb_valid = '0;
    l2_prb_line = '0;
    l2_agent_ready = 0;
    for (int k = 0; k < 4; k++) begin
      bank_ready[k] = 1;
    end
    models_ready = 1;

    // setup, clocks and the test start from one process, so nothing races at time zero
    fork
      run_clk();
      run_pclk();
      run_test();
    join_none
  end

  // clk at the run's period, pclk at 10 ns with an unrelated phase
  task automatic run_clk();
    #(period_ns / 2.0);
    forever begin
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      #(period_ns / 2.0);
    end
  endtask

  task automatic run_pclk();
    #3.3;
    forever begin
      pclk = 1;
      #5.0;
      pclk = 0;
      #5.0;
    end
  endtask

  // observe at the rising edge, decide, and drive at the falling edge
  always @(posedge clk) begin
    if (models_ready) begin
      cycle++;
      sdu_tb_log::cycle = cycle;
      if (cycle > watchdog) begin
        $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      if (!rst_n) begin
        reset_cycles++;
        if (reset_cycles == RESET_GRACE) begin
          reference.core_reset((core.epoch > reference.newest_epoch() ? core.epoch : reference.newest_epoch()) + 1);
          directory.core_reset();
        end
      end else begin
        reset_cycles = 0;
      end
      l2.observe(cycle, rst_n, l2_req_valid, l2_req_id, l2_req_line, l2_prb_credit, l2_prs_valid, l2_sdu_ready);
      // nothing is judged before the first reset has acted
      for (int k = 0; k < 4; k++) begin
        if (first_reset_done || reset_cycles >= RESET_GRACE) begin
          banks[k].idle_checked = first_reset_done;
          banks[k].observe(cycle, rst_n || reset_cycles < RESET_GRACE, bank_valid[k], bank_set[k], bank_way[k],
                           bank_half[k], bank_data[k], bank_be[k], bank_par[k]);
        end
      end
      check_reset_outputs();
      if (trigger_armed && reference.watch_cycle == cycle) begin
        on_trigger();
      end
      l2.decide(cycle);
      for (int k = 0; k < 4; k++) begin
        banks[k].decide(cycle);
      end
      core.step(cycle, rst_n, cmt_credit, cmt_sdu_ready);
      check_pins();
    end
  end

  always @(negedge clk) begin
    if (models_ready) begin
      cmt_addr = core.drive_address;
      cmt_data = core.drive_data;
      cmt_mask = core.drive_mask;
      cmt_fence = core.drive_fence;
      l2_ack_id = l2.drive_ack_id;
      l2_ack_way = l2.drive_ack_way;
      l2_prb_line = l2.drive_prb_line;
      if (rst_n) begin
        cmt_valid = core.drive_valid;
        cmt_core_ready = core.drive_core_ready;
        l2_req_credit = l2.drive_req_credit;
        l2_ack_valid = l2.drive_ack_valid;
        l2_prb_valid = l2.drive_prb_valid;
        l2_agent_ready = l2.drive_agent_ready;
      end else begin
        cmt_valid = '0;
        cmt_core_ready = 0;
        l2_req_credit = '0;
        l2_ack_valid = '0;
        l2_prb_valid = '0;
        l2_agent_ready = 0;
      end
      for (int k = 0; k < 4; k++) begin
        bank_ready[k] = banks[k].ready;
      end
      scan_in = 7'(random.next());
    end
  end

  // the core and its l2 agent drop everything at once when the reset is asserted
  always @(negedge rst_n) begin
    cmt_valid = '0;
    cmt_core_ready = 0;
    l2_req_credit = '0;
    l2_ack_valid = '0;
    l2_prb_valid = '0;
    l2_agent_ready = 0;
  end

  // probe, stores and an ack hold start at once, timed from a bank write
  function automatic void on_trigger();
    trigger_armed = 0;
    if (trigger_probe_delay >= 0) begin
      l2.schedule_probe(reference.watch_line, cycle + trigger_probe_delay, 1, trigger_probe_lane);
    end
    if (trigger_hold > 0) begin
      l2.release_line(reference.watch_line, cycle + trigger_hold);
    end
    for (int i = 0; i < trigger_store_count; i++) begin
      store(reference.watch_line, i + 1, 8'hff, i == 0);
    end
    trigger_store_count = 0;
  endfunction

  function automatic void check_pins();
    if (first_reset_done) begin
      if ($isunknown({cmt_credit, cmt_sdu_ready, l2_req_valid, l2_req_id, l2_req_line, l2_prb_credit, l2_prs_valid,
                      l2_sdu_ready, scan_out})) begin
        sdu_tb_log::error("commit, l2 or scan outputs are unknown after reset");
      end
      for (int k = 0; k < 4; k++) begin
        if ($isunknown({bank_valid[k], bank_set[k], bank_way[k], bank_half[k], bank_data[k], bank_be[k], bank_par[k]})) begin
          sdu_tb_log::error($sformatf("bank%0d outputs are unknown after reset", k));
        end
      end
      if (!scan_en && scan_out !== 7'b0) begin
        sdu_tb_log::error($sformatf("scan_out is %b while scan_en is low", scan_out));
      end
    end
    if (!rst_n && reset_cycles >= RESET_GRACE) begin
      if (cmt_sdu_ready || l2_sdu_ready || cmt_credit != 0 || l2_req_valid != 0 || l2_prs_valid != 0 || l2_prb_credit != 0) begin
        sdu_tb_log::error($sformatf("activity during core reset: cmt_sdu_ready %b l2_sdu_ready %b cmt_credit %b l2_req_valid %b l2_prs_valid %b l2_prb_credit %b",
                                    cmt_sdu_ready, l2_sdu_ready, cmt_credit, l2_req_valid, l2_prs_valid, l2_prb_credit));
      end
    end
  endfunction

  // Every bank port shows one state from the end of each reset to its first beat after it, whatever it
  // carried before, so an output register that the reset misses shows in a two-valued run as well.
  function automatic void check_reset_outputs();
    logic [328:0] image;
    for (int k = 0; k < 4; k++) begin
      if (!rst_n) begin
        bank_fresh[k] = bank_fresh[k] || reset_cycles >= RESET_GRACE;
        continue;
      end
      if (!bank_fresh[k] || !first_reset_done) begin
        continue;
      end
      if (bank_valid[k]) begin
        bank_fresh[k] = 0;
        continue;
      end
      image = {bank_set[k], bank_way[k], bank_half[k], bank_data[k], bank_be[k], bank_par[k]};
      if (!reset_image_valid) begin
        reset_image = image;
        reset_image_bank = k;
        reset_image_valid = 1;
      end else if (image !== reset_image) begin
        sdu_tb_log::error($sformatf("bank%0d outputs after a reset differ from the reset state that bank%0d showed: set %0d way %0d half %0d enables %h parity %h",
                                    k, reset_image_bank, bank_set[k], bank_way[k], bank_half[k], bank_be[k], bank_par[k]));
        bank_fresh[k] = 0;
      end
    end
  endfunction

  always @(posedge pclk) begin
    if (apb_reset_done && presetn && $isunknown({apb_pready, apb_prdata, apb_pslverr})) begin
      sdu_tb_log::error("APB outputs are unknown after reset");
    end
  end

  // resets

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 1;
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #2.1;
    presetn = 0;
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #2.0;
    presetn = 1;
    apb_reset_done = 1;
  endtask

  // rst_n stays low for eight clk cycles and four pclk cycles at least
  function automatic real core_reset_ns();
    return 8.0 * period_ns > 40.0 ? 8.0 * period_ns : 40.0;
  endfunction

  // rst_n rises at the first release point, 0.7 of a period after a rising edge, that leaves it low for low_ns
  task automatic release_core_reset(input realtime fell, input real low_ns);
    do begin
      @(posedge clk);
    end while ($realtime + period_ns * 0.7 - fell < low_ns);
    #(period_ns * 0.7);
    rst_n = 1;
  endtask

  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    wait_cycles(24);
    apb_reset_release();
    release_core_reset(0, core_reset_ns());
    first_reset_done = 1;
    wait_ready(0);
    check_status("after reset");
  endtask

  // the unit comes out of reset and hands out its credits
  task automatic wait_ready(bit agent_late);
    longint start;
    start = cycle;
    while (!(cmt_sdu_ready && l2_sdu_ready && core.credits == 16 && l2.probe_credits_home()
             && l2.initial_left[0] == 0 && l2.initial_left[1] == 0 && l2.agent_ready)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        sdu_tb_log::error($sformatf("the unit did not come out of reset: cmt_sdu_ready %b l2_sdu_ready %b, %0d of 16 commit credits, probe credits %0d and %0d",
                                    cmt_sdu_ready, l2_sdu_ready, core.credits, l2.probe_credit[0], l2.probe_credit[1]));
        finish_fail();
      end
    end
    wait_cycles(4);
  endtask

  // one cycle of a bounded wait
  task automatic tick(input longint start, input int limit, input string what);
    @(posedge clk);
    if (cycle - start > limit) begin
      sdu_tb_log::error($sformatf("timed out after %0d cycles waiting for %s", limit, what));
      finish_fail();
    end
  endtask

  function automatic void step(string what);
    sdu_tb_log::note(what);
  endfunction

  // every store written, every credit back
  task automatic wait_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (!(core.queue.size() == 0 && reference.pending_total == 0 && l2.idle() && core.credits == 16
             && l2.probe_credits_home() && l2.other_until.num() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        sdu_tb_log::error($sformatf("the unit did not drain in %0d cycles: %0d slots queued, %0d stores unwritten, %0d requests waiting, %0d probes unanswered, %0d of 16 commit credits, probe credits %0d and %0d",
                                    limit, core.queue.size(), reference.pending_total, l2.requests.size(),
                                    l2.probes_outstanding(), core.credits, l2.probe_credit[0], l2.probe_credit[1]));
        finish_fail();
      end
    end
    wait_cycles(40);
  endtask

  localparam int COMMIT_CREDITS = 0;
  localparam int L2_REQUESTS = 1;

  function automatic longint count_of(int which);
    return which == COMMIT_CREDITS ? core.credits_received : l2.requests_total;
  endfunction

  // wait until a count stops moving
  task automatic settle(input int which, input int quiet_cycles = 120, input int limit = 4000);
    longint last;
    longint since;
    longint start;
    start = cycle;
    last = count_of(which);
    since = cycle;
    while (cycle - since < quiet_cycles) begin
      @(posedge clk);
      if (count_of(which) != last) begin
        last = count_of(which);
        since = cycle;
      end
      if (cycle - start > limit) begin
        sdu_tb_log::error("a count kept moving where the unit should have stalled");
        return;
      end
    end
  endtask

  // registers

  function automatic string register_name(bit [11:0] address);
    case (address & 12'hffc)
      REG_LIMIT_EPOCHS: return "LIMIT_EPOCHS";
      REG_LIMIT_PENDING: return "LIMIT_PENDING";
      REG_LIMIT_SQ: return "LIMIT_SQ";
      REG_STALL_EPOCH: return "STALL_EPOCH";
      REG_STALL_PENDING: return "STALL_PENDING";
      REG_STALL_SQ: return "STALL_SQ";
      REG_ERROR: return "ERROR";
      REG_STATUS: return "STATUS";
      default: return $sformatf("offset 0x%03h", address);
    endcase
  endfunction

  function automatic bit is_limit(bit [11:0] address);
    return (address & 12'hffc) <= REG_LIMIT_SQ;
  endfunction

  function automatic bit [31:0] clamp(bit [11:0] address, bit [31:0] value);
    int field;
    case (address & 12'hffc)
      REG_LIMIT_EPOCHS: begin
        field = int'(value[3:0]);
        return 32'(field < LIMIT_EPOCHS_MIN ? LIMIT_EPOCHS_MIN : field > LIMIT_EPOCHS_MAX ? LIMIT_EPOCHS_MAX : field);
      end
      REG_LIMIT_PENDING: begin
        field = int'(value[5:0]);
        return 32'(field < LIMIT_PENDING_MIN ? LIMIT_PENDING_MIN : field > LIMIT_PENDING_MAX ? LIMIT_PENDING_MAX : field);
      end
      default: begin
        field = int'(value[6:0]);
        return 32'(field < LIMIT_SQ_MIN ? LIMIT_SQ_MIN : field > LIMIT_SQ_MAX ? LIMIT_SQ_MAX : field);
      end
    endcase
  endfunction

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, output bit error, output int waits);
    bit abandoned;
    u_apb.access(write, address, write_data, read_data, error, waits, abandoned);
    if (abandoned) begin
      sdu_tb_log::error($sformatf("APB access to %s abandoned by an APB reset", register_name(address)));
    end
    if (is_limit(address) && waits != 0) begin
      sdu_tb_log::error($sformatf("%s access took %0d wait states, limits take none", register_name(address), waits));
    end
  endtask

  task automatic read_register(input bit [11:0] address, output bit [31:0] value);
    bit error;
    int waits;
    apb_access(0, address, '0, value, error, waits);
    if (error) begin
      sdu_tb_log::error($sformatf("read of %s ended with apb_pslverr", register_name(address)));
    end
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit error;
    int waits;
    apb_access(1, address, value, unused, error, waits);
    if (error) begin
      sdu_tb_log::error($sformatf("write of %s ended with apb_pslverr", register_name(address)));
    end
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      sdu_tb_log::error($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, register_name(address), value, expected));
    end
  endtask

  task automatic expect_slave_error(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                    input bit zero_data, input string what);
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    u_apb.access(write, address, write_data, value, error, waits, abandoned);
    if (!error) begin
      sdu_tb_log::error($sformatf("%s: %s %s completed without apb_pslverr", what, write ? "write of" : "read of", register_name(address)));
    end
    if (!write && zero_data && value != 0) begin
      sdu_tb_log::error($sformatf("%s: read of %s returned 0x%08h, expected zero", what, register_name(address), value));
    end
  endtask

  task automatic set_limit(input bit [11:0] address, input bit [31:0] value, input bit wait_delivery = 1);
    write_register(address, value);
    expect_register(address, clamp(address, value), $sformatf("%s written with 0x%08h", register_name(address), value));
    if (wait_delivery) begin
      wait_cycles(LIMIT_DELIVERY);
    end
  endtask

  task automatic restore_limits();
    set_limit(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX, 0);
    set_limit(REG_LIMIT_PENDING, LIMIT_PENDING_MAX, 0);
    set_limit(REG_LIMIT_SQ, LIMIT_SQ_MAX);
  endtask

  task automatic expect_error_bits(input bit [31:0] expected, input string what);
    expect_register(REG_ERROR, expected, what);
  endtask

  task automatic clear_counters();
    write_register(REG_STALL_EPOCH, 32'h0);
    write_register(REG_STALL_PENDING, 32'hffff_ffff);
    write_register(REG_STALL_SQ, 32'h5a5a_0001);
  endtask

  // a counter that counted cycles of a stall, and no more cycles than have passed
  task automatic expect_counted(input bit [11:0] address, input longint since, input longint at_least, input string what);
    bit [31:0] value;
    read_register(address, value);
    if (longint'(value) < at_least || longint'(value) > cycle - since) begin
      sdu_tb_log::error($sformatf("%s: %s is %0d, expected %0d to %0d cycles", what, register_name(address), value,
                                  at_least, cycle - since));
    end
  endtask

  // released and current epoch agree with the core once everything has drained
  task automatic check_status(input string what);
    bit [31:0] value;
    int current;
    current = core.unit_epoch();
    read_register(REG_STATUS, value);
    if (value[18:16] != 3'(current) || value[7:0] != 8'(1 << current) || value[31:19] != 0) begin
      sdu_tb_log::error($sformatf("%s: STATUS is 0x%08h, expected released mask 0x%02h and current epoch %0d",
                                  what, value, 8'(1 << current), current));
    end
    if (value[15:8] != 8'(1 << current) && value[15:8] != 8'h0) begin
      sdu_tb_log::error($sformatf("%s: STATUS shows epochs 0x%02h in flight with only epoch %0d open", what, value[15:8], current));
    end
    if (status_convention < 0) begin
      status_convention = value[15:8] != 0;
    end else if (status_convention != (value[15:8] != 0)) begin
      sdu_tb_log::error($sformatf("%s: STATUS counts the open epoch as in flight only some of the time", what));
    end
  endtask

  task automatic finish_fail();
    $display("BENCH FAIL: %0d errors in test %s", sdu_tb_log::errors, test_name);
    $finish;
  endtask

  task automatic finish_run();
    traffic_on = 0;
    poll_on = 0;
    wait_idle();
    reference.final_check();
    expect_error_bits(32'h0, "end of run");
    check_status("end of run");
    sdu_tb_log::note($sformatf("%0d stores written, %0d requests, %0d acks, %0d probes (%0d on lane 1, %0d timed as held by nothing), %0d bank beats",
                               reference.written_total, l2.requests_total, l2.acks_total, l2.probes_total, l2.lane_probes[1],
                               l2.prompt_responses, banks[0].beats + banks[1].beats + banks[2].beats + banks[3].beats));
    if (sdu_tb_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      finish_fail();
    end
    $finish;
  endtask

  // traffic

  function automatic bit [39:0] line_address(int bank, int set, int tag);
    return {32'(tag), 6'(set), 2'(bank)};
  endfunction

  // a line that no earlier case has used
  function automatic bit [39:0] fresh_line(int bank);
    int count;
    count = fresh_count[bank];
    fresh_count[bank]++;
    return line_address(bank, count % 64, 32'h0004_0000 + count / 64);
  endfunction

  function automatic bit [7:0] random_mask();
    case (random.below(4))
      0: return 8'hff;
      1: return 8'(1 << random.below(8));
      2: return 8'h0f << (4 * random.below(2));
      default: return 8'(random.range(1, 255));
    endcase
  endfunction

  function automatic void store(bit [39:0] line, int word, bit [7:0] mask, bit fence, longint not_before = 0, bit lane1 = 0);
    core.push({line, 3'(word), 3'(random.next())}, mask, fence, not_before, lane1);
  endfunction

  function automatic void fence_only(longint not_before = 0);
    core.push({fresh_line(random.below(4)), 6'(random.next())}, 8'h00, 1, not_before);
  endfunction

  function automatic void make_pool(int sets_per_bank, int lines_per_set);
    pool.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < sets_per_bank; set++) begin
        for (int tag = 0; tag < lines_per_set; tag++) begin
          pool.push_back(line_address(bank, 7 + 13 * set + bank, 32'h0000_0100 + tag));
        end
      end
    end
    l2.probe_pool = pool;
  endfunction

  function automatic void random_slot();
    bit [39:0] line;
    bit [7:0] mask;
    longint not_before;
    line = random.chance(traffic_fresh) ? fresh_line(random.below(4)) : pool[random.below(pool.size())];
    if (random.chance(traffic_zero)) begin
      mask = 8'h00;
    end else if (random.chance(traffic_full)) begin
      mask = 8'hff;
    end else begin
      mask = random_mask();
    end
    not_before = random.chance(traffic_idle) ? cycle + random.range(1, 6) : 0;
    store(line, random.below(8), mask, random.chance(traffic_fence), not_before, random.chance(traffic_lane1));
  endfunction

  task automatic traffic_loop();
    while (traffic_on) begin
      @(posedge clk);
      while (traffic_on && core.queue.size() < 6 && !core.in_reset) begin
        random_slot();
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic_loop();
    join_none
  endtask

  // counters and status read now and then, as software would
  task automatic poll_loop();
    bit [31:0] value;
    bit error;
    int waits;
    bit [11:0] address;
    while (poll_on) begin
      wait_cycles(random.range(50, 400));
      if (!poll_on || !rst_n || !presetn) begin
        continue;
      end
      case (random.below(4))
        0: address = REG_STATUS;
        1: address = REG_STALL_EPOCH;
        2: address = REG_STALL_SQ;
        default: address = REG_LIMIT_SQ;
      endcase
      apb_access(0, address, '0, value, error, waits);
      if (error && rst_n) begin
        sdu_tb_log::error($sformatf("background read of %s ended with apb_pslverr", register_name(address)));
      end
      if (address == REG_STATUS && !error && value[31:19] != 0) begin
        sdu_tb_log::error($sformatf("STATUS reads 0x%08h, bits 31:19 set", value));
      end
      if (address == REG_STATUS && !error && status_convention == 1 && (value[7:0] & ~value[15:8]) != 0) begin
        sdu_tb_log::error($sformatf("STATUS reads 0x%08h: a released epoch is not in flight", value));
      end
    end
  endtask

  task automatic start_poll();
    poll_on = 1;
    fork
      poll_loop();
    join_none
  endtask

  function automatic void quiet_models();
    l2.latency_min = 12;
    l2.latency_max = 12;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 1;
    l2.credit_on_ack = 0;
    l2.probe_per_mille = 0;
    l2.hold_all = 0;
    for (int k = 0; k < 4; k++) begin
      banks[k].stall_per_mille = 0;
      banks[k].hold_low = 0;
    end
  endfunction

  function automatic void busy_models(int stall, int probes, int latency_max);
    l2.latency_min = 1;
    l2.latency_max = latency_max;
    l2.credit_delay_min = 1;
    l2.credit_delay_max = 8;
    l2.probe_per_mille = probes;
    for (int k = 0; k < 4; k++) begin
      banks[k].stall_per_mille = stall;
      banks[k].stall_min = 1;
      banks[k].stall_max = 7;
    end
  endfunction

  // exact effect of the limits, measured while the l2 holds acknowledgments

  // fences pass up to the epoch limit while the current epoch waits for an ack
  task automatic expect_epoch_limit(input int limit, input string what, input bit quick_first = 0);
    longint start;
    longint received;
    longint passed;
    bit [39:0] first;
    bit [39:0] held;
    first = fresh_line(1);
    held = fresh_line(0);
    received = core.credits_received < 16 ? 16 : core.credits_received;
    if (quick_first) begin
      l2.first_latency = 1;
      store(first, 0, 8'hff, 0);
      start = cycle;
      while (!l2.last_ack_cycle.exists(first)) begin
        tick(start, 2000, "the acknowledgment of the first store after reset");
      end
    end
    l2.hold(held);
    store(held, 1, 8'hff, 0);
    for (int i = 0; i < limit + 3; i++) begin
      fence_only();
    end
    settle(COMMIT_CREDITS);
    passed = core.credits_received - received;
    if (passed != longint'(limit + (quick_first ? 1 : 0))) begin
      sdu_tb_log::error($sformatf("%s: %0d slots left the commit buffer, expected %0d with an epoch limit of %0d",
                                  what, passed, limit + (quick_first ? 1 : 0), limit));
    end
    l2.release_line(held);
    wait_idle();
  endtask

  // requests of an unreleased epoch stop at the pending-line limit or the reserve
  task automatic expect_pending_limit(input int limit, input int lines, input string what);
    bit [39:0] held;
    int expected;
    int epoch;
    held = fresh_line(0);
    l2.hold_all = 1;
    l2.clear_counts();
    store(held, 0, 8'hff, 0);
    epoch = (core.unit_epoch() + 1) % 8;
    for (int i = 0; i < lines; i++) begin
      store(fresh_line(i % 4), random.below(8), 8'hff, i == 0);
    end
    settle(L2_REQUESTS);
    expected = lines < limit ? lines : limit;
    expected = expected < 35 ? expected : 35;
    if (l2.epoch_requests[epoch] != expected) begin
      sdu_tb_log::error($sformatf("%s: %0d requests of the unreleased epoch, expected %0d with a pending-line limit of %0d",
                                  what, l2.epoch_requests[epoch], expected, limit));
    end
    l2.hold_all = 0;
    wait_idle();
  endtask

  // a slice accepts stores up to its store-queue limit, each new line one request
  task automatic expect_sq_limit(input int limit, input int lines, input string what);
    int expected;
    l2.hold_all = 1;
    l2.clear_counts();
    for (int i = 0; i < lines; i++) begin
      store(fresh_line(2), random.below(8), random_mask(), 0);
    end
    settle(L2_REQUESTS);
    expected = lines < limit ? lines : limit;
    if (l2.slice_requests[2] != expected) begin
      sdu_tb_log::error($sformatf("%s: slice 2 requested %0d lines, expected %0d with a store-queue limit of %0d",
                                  what, l2.slice_requests[2], expected, limit));
    end
    l2.hold_all = 0;
    wait_idle();
  endtask

  // two stores write each byte of the shared line, so an older store merged late shows
  task automatic expect_sq_capacity(input int slice);
    bit [39:0] line;
    line = fresh_line(slice);
    l2.hold_all = 1;
    l2.clear_counts();
    for (int k = 0; k < SQ_ENTRIES - 20; k++) begin
      store(line, k % 8, 8'(1 << ((k / 8) % 8)) | 8'(1 << ((k / 8 + 1) % 8)), 0);
    end
    for (int i = 0; i < 20; i++) begin
      store(fresh_line(slice), random.below(8), 8'hff, 0);
    end
    settle(L2_REQUESTS);
    if (l2.slice_requests[slice] != 21) begin
      sdu_tb_log::error($sformatf("store queue of slice %0d: %0d lines requested, expected 21 from %0d entries",
                                  slice, l2.slice_requests[slice], SQ_ENTRIES));
    end
    l2.hold_all = 0;
    wait_idle();
  endtask

  // every line buffer of the slice holds a store of each epoch number in turn
  // the epoch closes while its buffers are full, and the seven fences after its writes need its number again,
  // which is free only once the slice has reported it drained
  task automatic case_buffer_epochs(int slice);
    longint start;
    step($sformatf("every line buffer of slice %0d in every epoch, each epoch drained after its writes", slice));
    for (int round = 0; round < EPOCHS; round++) begin
      l2.hold_all = 1;
      for (int i = 0; i < LB_ENTRIES; i++) begin
        store(fresh_line(slice), random.below(8), random_mask(), i == 0);
      end
      fence_only();
      wait_sent();
      l2.hold_all = 0;
      start = cycle;
      while (reference.pending_total != 0) begin
        tick(start, 2000, "the writes of the full line buffers");
      end
      for (int i = 0; i < EPOCHS - 1; i++) begin
        fence_only();
      end
    end
    wait_idle();
    check_status($sformatf("line buffers of slice %0d in every epoch", slice));
  endtask

  // request of a held line with no other request about, and its pending-line entry
  task automatic request_alone(input bit [39:0] line, input string what, output int entry);
    longint start;
    l2.hold(line);
    store(line, 0, 8'hff, 0);
    start = cycle;
    while (l2.find_request(line) < 0) begin
      tick(start, 200, what);
    end
    entry = int'(l2.requests[l2.find_request(line)].id[5:0]);
  endtask

  // the line is owned while its bank holds ready low, so a probe of it waits for its write and a store to it
  // takes a new buffer and a new request; lanes is a mask of the probe lanes that probe it in one cycle. With
  // no entry free the new request can only follow the write.
  task automatic probe_held_line(input bit [39:0] line, input int entry, input bit [1:0] lanes, input bit room = 1);
    longint start;
    longint requests;
    int slice;
    slice = int'(line[1:0]);
    banks[slice].hold_low = 1;
    l2.release_line(line);
    start = cycle;
    while (!directory.core_owns(line) || l2.find_request(line) >= 0) begin
      tick(start, 200, "ownership of the line");
    end
    wait_cycles(10);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        l2.schedule_probe(line, cycle + 1, 1, lane);
      end
    end
    wait_cycles(20);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane] && !l2.probe_outstanding_on(lane, line)) begin
        sdu_tb_log::error($sformatf("entry %0d: the probe of an owned, released line on lane %0d was answered before its write",
                                    entry, lane));
      end
    end
    requests = l2.line_requests[line];
    store(line, 1, 8'hff, 0);
    start = cycle;
    while (room ? l2.line_requests[line] < requests + 1 : core.queue.size() != 0) begin
      tick(start, 200, $sformatf("a new request from a store to a line with a held probe, entry %0d", entry));
    end
    if (!room) begin
      wait_cycles(20);
    end
    banks[slice].hold_low = 0;
    start = cycle;
    while (core.queue.size() != 0 || reference.pending_count(line) != 0 || l2.find_request(line) >= 0
           || l2.probes_outstanding() != 0) begin
      tick(start, 2000, "the writes of the probed line");
    end
    if (l2.line_requests[line] != requests + 1) begin
      sdu_tb_log::error($sformatf("entry %0d: a store to a line with a held probe made %0d requests, expected one for a new buffer",
                                  entry, l2.line_requests[line] - requests));
    end
    wait_cycles(10);
  endtask

  // probe lanes of each pass over the entries: lane 0, lane 1, both
  function automatic bit [1:0] entry_probe_lanes(int pass);
    if (probe_lanes < 2) begin
      return 2'b01;
    end
    return pass == 0 ? 2'b01 : pass == 1 ? 2'b10 : 2'b11;
  endfunction

  // a probe held on a line in each pending-line entry, on lane 0, on lane 1 and on both lanes. A line that lands
  // on an entry already probed stays there and waits for its ack, so later lines reach the other entries. Two
  // entries stay free for the new request.
  task automatic case_entry_probes(int pass);
    bit [39:0] waiting [$];
    bit [39:0] line;
    bit probed [PENDING_ENTRIES];
    int entry;
    int covered;
    step($sformatf("a probe held on an owned line in every pending-line entry, probe lanes %b", entry_probe_lanes(pass)));
    foreach (probed[i]) begin
      probed[i] = 0;
    end
    covered = 0;
    for (int i = 0; i < 3 * PENDING_ENTRIES && covered < PENDING_ENTRIES; i++) begin
      line = fresh_line(i % 4);
      request_alone(line, $sformatf("the request of slice %0d alone with %0d lines waiting", i % 4, waiting.size()), entry);
      if (!probed[entry]) begin
        probe_held_line(line, entry, entry_probe_lanes(pass));
        probed[entry] = 1;
        covered++;
      end else if (waiting.size() < PENDING_ENTRIES - 2) begin
        waiting.push_back(line);
      end else begin
        l2.release_line(line);
      end
    end
    sdu_tb_log::note($sformatf("probes held on %0d of %0d pending-line entries", covered, PENDING_ENTRIES));
    if (covered != PENDING_ENTRIES) begin
      sdu_tb_log::error($sformatf("held probes reached %0d of %0d pending-line entries", covered, PENDING_ENTRIES));
    end
    foreach (waiting[i]) begin
      l2.release_line(waiting[i]);
    end
    wait_idle();
  endtask

  // requests of each slice alone while three banks of pending-line entries are full of lines that wait for
  // their ack, so the one bank with free entries must be offered to every port
  task automatic case_one_free_bank();
    bit [39:0] waiting [$];
    bit [39:0] line;
    int entry;
    longint start;
    for (int bank = 0; bank < 4; bank++) begin
      step($sformatf("requests of each slice alone with only pending-line bank %0d free", bank));
      waiting.delete();
      for (int i = 0; i < 4 * PENDING_ENTRIES && waiting.size() < PENDING_ENTRIES - 10; i++) begin
        line = fresh_line(i % 4);
        request_alone(line, $sformatf("the request of slice %0d alone with %0d lines waiting", i % 4, waiting.size()), entry);
        if (entry / 10 == bank) begin
          l2.release_line(line);
        end else begin
          waiting.push_back(line);
        end
      end
      start = cycle;
      while (l2.requests.size() != waiting.size() || reference.pending_total != waiting.size()) begin
        tick(start, 2000, "the writes of the lines in the free bank");
      end
      wait_cycles(10);
      for (int slice = 0; slice < 4; slice++) begin
        line = fresh_line(slice);
        request_alone(line, $sformatf("the request of slice %0d alone with only pending-line bank %0d free", slice, bank), entry);
        waiting.push_back(line);
      end
      foreach (waiting[i]) begin
        l2.release_line(waiting[i]);
      end
      wait_idle();
    end
  endtask

  // every pending-line entry takes a line of one of the given slices, whose ack the L2 keeps back
  task automatic fill_entries(input bit [3:0] slices, output bit [39:0] by_entry [PENDING_ENTRIES]);
    bit [39:0] lines [$];
    bit taken [PENDING_ENTRIES];
    int slice;
    longint start;
    slice = 0;
    foreach (taken[entry]) begin
      taken[entry] = 0;
    end
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      while (!slices[slice % 4]) begin
        slice++;
      end
      lines.push_back(fresh_line(slice % 4));
      slice++;
      l2.hold(lines[i]);
      store(lines[i], 0, 8'hff, 0);
    end
    start = cycle;
    foreach (lines[i]) begin
      while (l2.find_request(lines[i]) < 0) begin
        tick(start, 2000, "a request in every pending-line entry");
      end
      by_entry[l2.request_entry[lines[i]]] = lines[i];
      taken[l2.request_entry[lines[i]]] = 1;
    end
    foreach (taken[entry]) begin
      if (!taken[entry]) begin
        sdu_tb_log::error($sformatf("40 requests left pending-line entry %0d free", entry));
        finish_fail();
      end
    end
  endtask

  // held lines get their acks and their writes, which free their entries
  task automatic free_entries(input bit [39:0] lines [$]);
    longint start;
    foreach (lines[i]) begin
      l2.release_line(lines[i]);
    end
    start = cycle;
    foreach (lines[i]) begin
      while (reference.pending_count(lines[i]) != 0) begin
        tick(start, 2000, "the writes that free pending-line entries");
      end
    end
    wait_cycles(4);
  endtask

  // The line with every address bit set, in slice 3, or with every bit clear, in slice 0, held by a probe on
  // each lane in every pending-line entry in turn. Lines of the other slices that wait for their ack hold all
  // other entries.
  task automatic case_pattern_probes(bit ones);
    bit [39:0] line;
    bit [39:0] by_entry [PENDING_ENTRIES];
    bit [39:0] freed [$];
    int slice;
    int entry;
    line = ones ? 40'hff_ffff_ffff : 40'h0;
    slice = int'(line[1:0]);
    if (ones) begin
      step($sformatf("a probe held on the line with every address bit set in every pending-line entry, probe lanes %b",
                     entry_probe_lanes(2)));
    end else begin
      step($sformatf("a probe held on the line with every address bit clear in every pending-line entry, probe lanes %b",
                     entry_probe_lanes(2)));
    end
    fill_entries(4'b1111 & ~(4'b0001 << slice), by_entry);
    for (int target = 0; target < PENDING_ENTRIES; target++) begin
      freed = {by_entry[target]};
      free_entries(freed);
      request_alone(line, $sformatf("the request of %s with only entry %0d free", sdu_tb_reference::line_text(line), target),
                    entry);
      if (entry != target) begin
        sdu_tb_log::error($sformatf("%s took pending-line entry %0d with only entry %0d free",
                                    sdu_tb_reference::line_text(line), entry, target));
      end
      probe_held_line(line, entry, entry_probe_lanes(2), 0);
      by_entry[target] = fresh_line((slice + 1 + target % 3) % 4);
      request_alone(by_entry[target], $sformatf("the request of a line for entry %0d", target), entry);
    end
    freed.delete();
    foreach (by_entry[i]) begin
      freed.push_back(by_entry[i]);
    end
    free_entries(freed);
    wait_idle();
  endtask

  // Every line buffer of one slice holds an owned line of a released epoch that its bank keeps unwritten, and a
  // probe on each lane holds one of them. Every other buffer must still merge a store to its line, and each
  // probed one must send its store to a new buffer with a new request. Each lane probes the lowest entry of the
  // block that no probe on that lane has held yet.
  task automatic hold_one_buffer(input int slice, input int first, input int last, inout bit covered [PENDING_ENTRIES][2]);
    bit [39:0] lines [LB_ENTRIES];
    longint requests [LB_ENTRIES];
    int probed [2];
    int entry;
    longint expected;
    longint start;
    banks[slice].hold_low = 1;
    for (int i = 0; i < LB_ENTRIES; i++) begin
      lines[i] = fresh_line(slice);
      store(lines[i], 0, 8'hff, 0);
    end
    start = cycle;
    for (int i = 0; i < LB_ENTRIES; i++) begin
      while (!directory.core_owns(lines[i])) begin
        tick(start, 2000, "ownership of every line of the slice");
      end
    end

    // buffer i holds line i
    probed = '{-1, -1};
    for (int lane = 0; lane < probe_lanes; lane++) begin
      for (int i = 0; i < LB_ENTRIES; i++) begin
        entry = l2.request_entry[lines[i]];
        if (i != probed[0] && entry >= first && entry <= last && !covered[entry][lane]
            && (probed[lane] < 0 || entry < l2.request_entry[lines[probed[lane]]])) begin
          probed[lane] = i;
        end
      end
      if (probed[lane] < 0) begin
        probed[lane] = lane == 0 ? 0 : (probed[0] + 1) % LB_ENTRIES;
      end
      covered[l2.request_entry[lines[probed[lane]]]][lane] = 1;
    end
    step($sformatf("every buffer of slice %0d owned and unwritten, probes held on buffer %0d in entry %0d and buffer %0d in entry %0d",
                   slice, probed[0], l2.request_entry[lines[probed[0]]], probed[1],
                   probed[1] < 0 ? -1 : l2.request_entry[lines[probed[1]]]));
    for (int i = 0; i < LB_ENTRIES; i++) begin
      requests[i] = l2.line_requests[lines[i]];
    end
    for (int lane = 0; lane < probe_lanes; lane++) begin
      l2.schedule_probe(lines[probed[lane]], cycle + 1, 1, lane);
    end
    wait_cycles(20);
    for (int lane = 0; lane < probe_lanes; lane++) begin
      if (!l2.probe_outstanding_on(lane, lines[probed[lane]])) begin
        sdu_tb_log::error($sformatf("the probe on lane %0d of the owned line in buffer %0d of slice %0d was answered before its write",
                                    lane, probed[lane], slice));
      end
    end

    // the probed lines last, as their stores wait for a free buffer
    for (int i = 0; i < LB_ENTRIES; i++) begin
      if (i != probed[0] && i != probed[1]) begin
        store(lines[i], 1, 8'hff, 0);
      end
    end
    for (int lane = 0; lane < probe_lanes; lane++) begin
      store(lines[probed[lane]], 1, 8'hff, 0);
    end
    start = cycle;
    while (core.queue.size() != 0 && cycle - start < 400) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (core.queue.size() != 0) begin
      sdu_tb_log::error($sformatf("with probes held on buffers %0d and %0d of slice %0d, stores to its other owned lines found no buffer to merge into",
                                  probed[0], probed[1], slice));
    end
    for (int i = 0; i < LB_ENTRIES; i++) begin
      if (i != probed[0] && i != probed[1] && l2.line_requests[lines[i]] != requests[i]) begin
        sdu_tb_log::error($sformatf("with probes held on buffers %0d and %0d of slice %0d, a store to the line in buffer %0d was requested again",
                                    probed[0], probed[1], slice, i));
      end
    end
    banks[slice].hold_low = 0;
    start = cycle;
    for (int i = 0; i < LB_ENTRIES; i++) begin
      while (reference.pending_count(lines[i]) != 0 || l2.probes_outstanding() != 0) begin
        tick(start, 3000, "the writes of the slice's lines");
      end
    end
    for (int i = 0; i < LB_ENTRIES; i++) begin
      expected = requests[i] + ((i == probed[0] || i == probed[1]) ? 1 : 0);
      if (l2.line_requests[lines[i]] != expected) begin
        sdu_tb_log::error($sformatf("the line in buffer %0d of slice %0d made %0d requests after the probes of buffers %0d and %0d, expected %0d",
                                    i, slice, l2.line_requests[lines[i]] - requests[i], probed[0], probed[1], expected - requests[i]));
      end
    end
    start = cycle;
    while (core.queue.size() != 0 || l2.requests.size() != PENDING_ENTRIES - LB_ENTRIES) begin
      tick(start, 2000, "the requests of the slice's lines");
    end
    wait_cycles(10);
  endtask

  // Lines of two other slices that wait for their ack keep eight entries, so the slice's 32 lines take the rest:
  // block 0 keeps entries 32 to 39 and probes entries 0 to 31, block 1 keeps entries 0 to 7 and probes 32 to 39.
  task automatic case_hold_one_buffer(int block);
    bit [39:0] by_entry [PENDING_ENTRIES];
    bit [39:0] freed [$];
    bit [39:0] kept [$];
    bit covered [PENDING_ENTRIES][2];
    bit done;
    int first;
    int last;
    int round;
    first = block == 0 ? 0 : LB_ENTRIES;
    last = block == 0 ? LB_ENTRIES - 1 : PENDING_ENTRIES - 1;
    foreach (covered[entry, lane]) begin
      covered[entry][lane] = 0;
    end
    fill_entries(block == 0 ? 4'b1100 : 4'b0011, by_entry);
    foreach (by_entry[entry]) begin
      if ((block == 0 && entry < LB_ENTRIES) || (block == 1 && entry >= PENDING_ENTRIES - LB_ENTRIES)) begin
        freed.push_back(by_entry[entry]);
      end else begin
        kept.push_back(by_entry[entry]);
      end
    end
    free_entries(freed);
    round = 0;
    do begin
      hold_one_buffer((block == 0 ? 0 : 2) + round % 2, first, last, covered);
      round++;
      done = 1;
      for (int entry = first; entry <= last; entry++) begin
        for (int lane = 0; lane < probe_lanes; lane++) begin
          done = done && covered[entry][lane];
        end
      end
    end while (!done && round < 2 * LB_ENTRIES);
    if (!done) begin
      sdu_tb_log::error($sformatf("block %0d: probes held in only part of pending-line entries %0d to %0d", block, first, last));
    end
    free_entries(kept);
    wait_idle();
  endtask

  // the sustained workload and the new-line run

  // store i of a stream: slot i to slice i mod 4, each line per_line consecutive stores of its slice, the sets
  // of a slice in turn, and one tag a round of sets from tag_base, the first tags of them again if tags is not 0
  function automatic void stream_store(input int i, input int per_line, input int tag_base, input int tags);
    int slice;
    int index;
    int line_index;
    int tag;
    bit [39:0] line;
    slice = i % 4;
    index = i / 4;
    line_index = index / per_line;
    tag = tags > 0 ? (line_index / 64) % tags : line_index / 64;
    line = line_address(slice, line_index % 64, tag_base + tag);
    store(line, per_line == 1 ? line_index % 8 : index % per_line, 8'hff, i % 64 == 0 && i != 0);
  endfunction

  task automatic stream(input int stores, input int per_line, input string figure);
    longint start;
    quiet_models();
    for (int i = 0; i < stores; i++) begin
      stream_store(i, per_line, 32'h0000_1000, 4);
    end
    start = cycle;
    core.window_start = start + 1000;
    core.window_end = start + 5000;
    core.window_stores = 0;
    while (cycle < core.window_end) begin
      @(posedge clk);
    end
    $display("FIGURE %s %0d", figure, core.window_stores * 1000 / (core.window_end - core.window_start));
    sdu_tb_log::note($sformatf("%0d stores in %0d cycles", core.window_stores, core.window_end - core.window_start));
  endtask

  task automatic test_workload();
    watchdog = 40000;
    power_on();
    stream(11200, 8, "commit_stores_per_kcycle");
    finish_run();
  endtask

  task automatic test_new_line();
    watchdog = 40000;
    power_on();
    stream(11200, 1, "new_line_stores_per_kcycle");
    finish_run();
  endtask

  // throughput with every l1d set full

  bit feed_on;
  int feed_next;
  int feed_per_line;
  int feed_tag_base;

  // the core's queue never runs dry, so two slots leave whenever the unit has credits
  task automatic feed_loop();
    while (feed_on) begin
      @(posedge clk);
      while (feed_on && core.queue.size() < 16) begin
        stream_store(feed_next, feed_per_line, feed_tag_base, 0);
        feed_next++;
      end
    end
  endtask

  task automatic start_feed(input int per_line, input int tag_base);
    feed_on = 1;
    feed_next = 0;
    feed_per_line = per_line;
    feed_tag_base = tag_base;
    fork
      feed_loop();
    join_none
  endtask

  function automatic int l1d_lines();
    bit [39:0] line;
    int count;
    count = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 64; set++) begin
        for (int way = 0; way < 4; way++) begin
          count += int'(directory.lookup(bank, set, way, line));
        end
      end
    end
    return count;
  endfunction

  // every line new to the l1d, so each takes its way from a line that a replacement probe gives up
  task automatic full_l1d_window(input int per_line, input int ramp, input int length, input string figure,
                                 inout int tag_base);
    longint probes;
    longint responses;
    longint replacements;
    longint replaced;
    longint new_ways;
    longint replaced_ways;
    longint lane_probes [2];
    longint rate;
    step($sformatf("every l1d set full, %0d stores per line", per_line));
    start_feed(per_line, tag_base);
    core.window_start = cycle + ramp;
    core.window_end = core.window_start + length;
    core.window_stores = 0;
    while (cycle < core.window_start) begin
      @(posedge clk);
    end
    probes = l2.probes_total;
    responses = l2.responses_total;
    replacements = l2.replacement_probes;
    replaced = l2.replacement_responses;
    new_ways = l2.new_way_acks;
    replaced_ways = l2.replaced_way_acks;
    lane_probes = l2.lane_probes;
    while (cycle < core.window_end) begin
      @(posedge clk);
    end
    probes = l2.probes_total - probes;
    responses = l2.responses_total - responses;
    replacements = l2.replacement_probes - replacements;
    replaced = l2.replacement_responses - replaced;
    new_ways = l2.new_way_acks - new_ways;
    replaced_ways = l2.replaced_way_acks - replaced_ways;
    lane_probes[0] = l2.lane_probes[0] - lane_probes[0];
    lane_probes[1] = l2.lane_probes[1] - lane_probes[1];
    feed_on = 0;
    rate = core.window_stores * 1000 / length;
    $display("FIGURE %s %0d", figure, rate);
    sdu_tb_log::note($sformatf("full l1d, stores per line %0d: %0d stores in %0d cycles", per_line, core.window_stores, length));
    sdu_tb_log::note($sformatf("full l1d, stores per line %0d: %0d probes sent (%0d on lane 0, %0d on lane 1), %0d answered, %0d of them replacement probes sent and %0d answered",
                               per_line, probes, lane_probes[0], lane_probes[1], responses, replacements, replaced));
    sdu_tb_log::note($sformatf("full l1d, stores per line %0d: %0d new lines acknowledged, %0d of them in a way that a replacement probe freed",
                               per_line, new_ways, replaced_ways));
    if (replacements == 0) begin
      sdu_tb_log::error($sformatf("full l1d, stores per line %0d: no replacement probe in the window", per_line));
    end
    if (new_ways != replaced_ways) begin
      sdu_tb_log::error($sformatf("full l1d, stores per line %0d: %0d of %0d new lines took a way that no replacement probe freed",
                                  per_line, new_ways - replaced_ways, new_ways));
    end
    wait_idle();
    if (l2.probes_total != l2.responses_total) begin
      sdu_tb_log::error($sformatf("full l1d: %0d probes sent, %0d answered", l2.probes_total, l2.responses_total));
    end
    if (l1d_lines() != 1024) begin
      sdu_tb_log::error($sformatf("full l1d: %0d lines in the l1d after the window, expected 1024", l1d_lines()));
    end
    tag_base += (feed_next / 4 / per_line) / 64 + 1;
  endtask

  task automatic test_full_l1d();
    int tag_base;
    longint start;
    watchdog = 60000;
    power_on();
    quiet_models();
    l2.evict_early = 1;
    l2.victim_oldest = 1;

    // four new lines in every set of every bank
    step("every l1d set filled");
    for (int i = 0; i < 1024; i++) begin
      stream_store(i, 1, 32'h0000_2000, 0);
    end
    start = cycle;
    while (core.queue.size() != 0) begin
      tick(start, 4000, "the stores that fill the l1d");
    end
    wait_idle();
    if (l1d_lines() != 1024 || l2.probes_total != 0) begin
      sdu_tb_log::error($sformatf("full l1d: the fill left %0d lines in the l1d and made %0d probes, expected 1024 and none",
                                  l1d_lines(), l2.probes_total));
    end
    tag_base = 32'h0000_2004;
    full_l1d_window(8, 1000, 8000, "full_l1d_commit_stores_per_kcycle", tag_base);
    full_l1d_window(2, 1000, 8000, "full_l1d_two_per_line_stores_per_kcycle", tag_base);
    full_l1d_window(1, 1000, 4000, "full_l1d_new_line_stores_per_kcycle", tag_base);
    finish_run();
  endtask

  // release latency: the ack that empties epoch e to the first beat of epoch e+1

  task automatic test_latency();
    bit [39:0] held;
    bit [39:0] line;
    longint start;
    longint latency;
    longint worst;
    watchdog = 40000;
    power_on();
    quiet_models();
    worst = 0;
    for (int stores = 1; stores <= 3; stores += 2) begin
      for (int slice = 0; slice < 4; slice++) begin
        step($sformatf("DR8: release latency into slice %0d with %0d stores in the line", slice, stores));
        wait_idle();
        held = fresh_line((slice + 1) % 4);
        line = fresh_line(slice);
        l2.hold(held);
        store(held, 0, 8'hff, 0);
        for (int i = 0; i < stores; i++) begin
          store(line, i, random_mask(), i == 0);
        end
        start = cycle;
        while (!l2.last_ack_cycle.exists(line)) begin
          @(posedge clk);
          if (cycle - start > 500) begin
            sdu_tb_log::error("latency case: the line of the next epoch was never acknowledged");
            finish_fail();
          end
        end
        wait_cycles(40);
        if (reference.pending_count(line) != stores) begin
          sdu_tb_log::error("latency case: the next epoch was written before its release");
        end
        reference.watch_line = line;
        reference.watch_armed = 1;
        reference.watch_cycle = -1;
        l2.release_line(held);
        start = cycle;
        while (reference.watch_cycle < 0) begin
          @(posedge clk);
          if (cycle - start > 500) begin
            sdu_tb_log::error("latency case: the released epoch was never written");
            finish_fail();
          end
        end
        latency = reference.watch_cycle - (l2.last_ack_cycle[held] + 1);
        sdu_tb_log::note($sformatf("release latency %0d cycles, slice %0d, %0d stores in the line", latency, slice, stores));
        if (latency > 8 + stores - 1) begin
          sdu_tb_log::error($sformatf("release latency of %0d cycles in slice %0d with %0d stores, at most %0d allowed",
                                      latency, slice, stores, 8 + stores - 1));
        end
        if (stores == 1 && latency > worst) begin
          worst = latency;
        end
      end
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    finish_run();
  endtask

  // random traffic with fences, probes and bank stalls

  task automatic test_random();
    watchdog = 60000;
    power_on();
    make_pool(2, 6);
    if (seed % 2 == 1) begin
      busy_models(60, 15, 30);
      traffic_fence = 40;
      traffic_idle = 150;
    end else begin
      busy_models(120, 30, 60);
      l2.credit_delay_max = 12;
      traffic_fence = 90;
      traffic_idle = 50;
      traffic_lane1 = 150;
      set_limit(REG_LIMIT_EPOCHS, 3, 0);
      set_limit(REG_LIMIT_PENDING, 6, 0);
      set_limit(REG_LIMIT_SQ, 5);
    end
    start_traffic();
    start_poll();
    wait_cycles(7000);
    traffic_on = 0;
    poll_on = 0;
    wait_idle();
    quiet_models();
    restore_limits();
    finish_run();
  endtask

  // tables filled and every limit

  task automatic test_limits();
    bit [39:0] held;
    bit [39:0] line;
    longint since;
    int epoch;
    bit [31:0] values [18];
    watchdog = 150000;
    power_on();
    quiet_models();

    // defaults and clamps
    step("defaults and clamps");
    expect_register(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX, "default");
    expect_register(REG_LIMIT_PENDING, LIMIT_PENDING_MAX, "default");
    expect_register(REG_LIMIT_SQ, LIMIT_SQ_MAX, "default");
    values = '{32'h0, 32'h1, 32'h2, 32'h5, 32'h8, 32'h9, 32'hf, 32'h12, 32'h25, 32'h24, 32'h3f, 32'h41, 32'h7f, 32'h80,
               32'h31, 32'h30, 32'hffff_ffff, 32'hffff_ff03};
    foreach (values[i]) begin
      set_limit(REG_LIMIT_EPOCHS, values[i], 0);
      set_limit(REG_LIMIT_PENDING, values[i], 0);
      set_limit(REG_LIMIT_SQ, values[i], 0);
    end

    // every value of each field, odd ones with every bit above the field set
    for (int field = 0; field < 3; field++) begin
      int width;
      width = field == 0 ? 4 : field == 1 ? 6 : 7;
      for (int value = 0; value < (1 << width); value++) begin
        set_limit(12'(4 * field), 32'(value) | (value % 2 == 1 ? 32'hffff_ffff << width : 32'h0), 0);
      end
    end
    expect_slave_error(1, REG_STATUS, 32'h0, 0, "status is read only");
    restore_limits();

    // each limit acts exactly, clamped values included
    step("exact limits");
    set_limit(REG_LIMIT_EPOCHS, 32'h0);
    expect_epoch_limit(LIMIT_EPOCHS_MIN, "epoch limit written 0");
    set_limit(REG_LIMIT_EPOCHS, 32'h5);
    expect_epoch_limit(5, "epoch limit 5");
    set_limit(REG_LIMIT_EPOCHS, 32'h6, 0);
    set_limit(REG_LIMIT_EPOCHS, 32'h3);
    expect_epoch_limit(3, "epoch limit written twice in a row");
    set_limit(REG_LIMIT_EPOCHS, 32'h1f);
    expect_epoch_limit(LIMIT_EPOCHS_MAX, "epoch limit written 0x1f");

    set_limit(REG_LIMIT_PENDING, 32'h40);
    expect_pending_limit(LIMIT_PENDING_MIN, 6, "pending limit written 0x40");
    set_limit(REG_LIMIT_PENDING, 32'h7);
    expect_pending_limit(7, 12, "pending limit 7");
    set_limit(REG_LIMIT_PENDING, 32'h3f);
    expect_pending_limit(LIMIT_PENDING_MAX, 40, "pending limit written 0x3f, four entries kept back");

    set_limit(REG_LIMIT_SQ, 32'h0);
    expect_sq_limit(LIMIT_SQ_MIN, 6, "store-queue limit written 0");
    set_limit(REG_LIMIT_SQ, 32'h5);
    expect_sq_limit(5, 12, "store-queue limit 5");
    set_limit(REG_LIMIT_SQ, 32'hff);
    expect_sq_limit(20, 20, "store-queue limit written 0xff");

    // every store-queue entry of each slice: 28 stores to one line and 20 new lines make 21 requests
    for (int slice = 0; slice < 4; slice++) begin
      step($sformatf("full store queue in slice %0d", slice));
      expect_sq_capacity(slice);
    end

    // full line buffers in one slice
    step("full line buffers");
    clear_counters();
    since = cycle;
    l2.hold_all = 1;
    l2.clear_counts();
    for (int i = 0; i < 40; i++) begin
      store(fresh_line(1), random.below(8), random_mask(), 0);
    end
    settle(L2_REQUESTS);
    if (l2.slice_requests[1] != LB_ENTRIES) begin
      sdu_tb_log::error($sformatf("line buffers: slice 1 requested %0d lines, expected %0d", l2.slice_requests[1], LB_ENTRIES));
    end
    expect_counted(REG_STALL_SQ, since, 50, "full line buffers");
    l2.hold_all = 0;
    wait_idle();
    for (int slice = 0; slice < 4; slice++) begin
      case_buffer_epochs(slice);
    end

    // all 40 pending-line entries
    step("all pending-line entries");
    l2.hold_all = 1;
    l2.clear_counts();
    for (int i = 0; i < 52; i++) begin
      store(fresh_line(i % 4), random.below(8), 8'hff, 0);
    end
    settle(L2_REQUESTS);
    if (l2.requests_total - l2.acks_total != PENDING_ENTRIES) begin
      sdu_tb_log::error($sformatf("pending lines: %0d requests wait, expected %0d", l2.requests_total - l2.acks_total, PENDING_ENTRIES));
    end
    l2.hold_all = 0;
    wait_idle();
    for (int pass = 0; pass < (probe_lanes < 2 ? 1 : 3); pass++) begin
      case_entry_probes(pass);
    end
    case_one_free_bank();
    case_pattern_probes(1);
    case_pattern_probes(0);
    case_hold_one_buffer(0);
    case_hold_one_buffer(1);

    // a full store queue
    step("full store queue");
    clear_counters();
    since = cycle;
    l2.hold_all = 1;
    l2.clear_counts();
    for (int i = 0; i < SQ_ENTRIES + 12; i++) begin
      store(line_address(3, 40 + i % 3, 32'h0000_0777), i % 8, random_mask(), 0);
    end
    settle(L2_REQUESTS);
    if (l2.slice_requests[3] != 3) begin
      sdu_tb_log::error($sformatf("full store queue: slice 3 requested %0d lines, expected 3", l2.slice_requests[3]));
    end
    expect_counted(REG_STALL_SQ, since, 50, "full store queue");
    l2.hold_all = 0;
    wait_idle();

    // store-queue limit lowered with the queue full of stores
    step("store-queue limit lowered");
    l2.hold_all = 1;
    l2.clear_counts();
    for (int i = 0; i < 20; i++) begin
      store(fresh_line(2), random.below(8), 8'hff, 0);
    end
    settle(L2_REQUESTS);
    set_limit(REG_LIMIT_SQ, 32'h5);
    clear_counters();
    since = cycle;
    for (int i = 0; i < 10; i++) begin
      store(fresh_line(2), random.below(8), 8'hff, 0);
    end
    settle(L2_REQUESTS);
    if (l2.slice_requests[2] != 20) begin
      sdu_tb_log::error($sformatf("store-queue limit lowered to 5 over 20 held stores: slice 2 requested %0d lines, expected 20",
                                  l2.slice_requests[2]));
    end
    expect_counted(REG_STALL_SQ, since, 50, "store-queue limit lowered");
    l2.hold_all = 0;
    wait_idle();
    if (l2.slice_requests[2] != 30) begin
      sdu_tb_log::error($sformatf("store-queue limit lowered: slice 2 requested %0d lines in all, expected 30", l2.slice_requests[2]));
    end
    set_limit(REG_LIMIT_SQ, LIMIT_SQ_MAX);

    // pending-line limit lowered and raised over held requests
    step("pending-line limit lowered and raised");
    set_limit(REG_LIMIT_PENDING, 32'd10);
    clear_counters();
    since = cycle;
    held = fresh_line(0);
    l2.hold_all = 1;
    l2.clear_counts();
    store(held, 0, 8'hff, 0);
    epoch = (core.unit_epoch() + 1) % 8;
    for (int i = 0; i < 24; i++) begin
      store(fresh_line(i % 4), random.below(8), 8'hff, i == 0);
    end
    settle(L2_REQUESTS);
    if (l2.epoch_requests[epoch] != 10) begin
      sdu_tb_log::error($sformatf("pending limit 10: %0d requests of the unreleased epoch", l2.epoch_requests[epoch]));
    end
    set_limit(REG_LIMIT_PENDING, 32'd3);
    settle(L2_REQUESTS);
    if (l2.epoch_requests[epoch] != 10) begin
      sdu_tb_log::error($sformatf("pending limit lowered to 3: %0d requests of the unreleased epoch, expected 10", l2.epoch_requests[epoch]));
    end
    set_limit(REG_LIMIT_PENDING, 32'd15);
    settle(L2_REQUESTS);
    if (l2.epoch_requests[epoch] != 15) begin
      sdu_tb_log::error($sformatf("pending limit raised to 15: %0d requests of the unreleased epoch", l2.epoch_requests[epoch]));
    end
    expect_counted(REG_STALL_PENDING, since, 200, "pending-line limit");
    l2.hold_all = 0;
    wait_idle();

    // epoch limit lowered with epochs in flight
    step("epoch limit lowered");
    set_limit(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX);
    clear_counters();
    since = cycle;
    held = fresh_line(3);
    l2.hold(held);
    store(held, 0, 8'hff, 0);
    for (int i = 0; i < 5; i++) begin
      store(fresh_line(i % 4), 1, 8'hff, 1);
    end
    settle(COMMIT_CREDITS);
    set_limit(REG_LIMIT_EPOCHS, 32'd2);
    for (int i = 0; i < 4; i++) begin
      fence_only();
    end
    settle(COMMIT_CREDITS);
    if (core.queue.size() != 0 || core.credits != 12) begin
      sdu_tb_log::error($sformatf("epoch limit lowered to 2 over 6 epochs: the core holds %0d credits, expected 12", core.credits));
    end
    expect_counted(REG_STALL_EPOCH, since, 100, "epoch limit lowered");
    l2.release_line(held);
    wait_idle();

    // slow l2, many new lines in each epoch, pending limit moved during traffic
    step("DR5, model H: slow l2, many new lines per epoch, pending-line limit moved during traffic");
    set_limit(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX, 0);
    set_limit(REG_LIMIT_PENDING, LIMIT_PENDING_MAX);
    make_pool(1, 4);
    l2.latency_min = 60;
    l2.latency_max = 140;
    traffic_fresh = 800;
    traffic_fence = 30;
    traffic_zero = 0;
    traffic_idle = 0;
    start_traffic();
    wait_cycles(1500);
    set_limit(REG_LIMIT_PENDING, 32'd2, 0);
    wait_cycles(1500);
    set_limit(REG_LIMIT_PENDING, 32'd36, 0);
    wait_cycles(500);
    set_limit(REG_LIMIT_PENDING, 32'd5, 0);
    wait_cycles(1000);
    traffic_on = 0;
    wait_idle(40000);

    // out-of-range writes under traffic read back clamped
    step("DR10: out-of-range limit writes under traffic");
    quiet_models();
    busy_models(40, 10, 20);
    traffic_fresh = 100;
    traffic_fence = 50;
    make_pool(2, 5);
    start_traffic();
    wait_cycles(300);
    set_limit(REG_LIMIT_SQ, 32'h0, 0);
    set_limit(REG_LIMIT_EPOCHS, 32'h1, 0);
    set_limit(REG_LIMIT_PENDING, 32'h0);
    wait_cycles(800);
    set_limit(REG_LIMIT_SQ, 32'h7f, 0);
    set_limit(REG_LIMIT_EPOCHS, 32'hff, 0);
    set_limit(REG_LIMIT_PENDING, 32'h3f);
    wait_cycles(300);
    traffic_on = 0;
    wait_idle();
    quiet_models();
    finish_run();
  endtask

  // protocol errors and register rules

  task automatic case_probe_overflow(int lane);
    longint start;
    bit [39:0] line;
    bit [39:0] other;
    bit [39:0] waiting [$];
    step($sformatf("probe beyond the credits of lane %0d while its first probe is held", lane));
    quiet_models();
    line = fresh_line(1);
    store(line, 0, 8'hff, 0);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_idle();
    banks[1].hold_low = 1;
    for (int i = 0; i < 3; i++) begin
      other = fresh_line(1);
      store(other, 0, 8'hff, 0);
      store(other, 7, 8'hff, 0);
    end
    wait_cycles(150);
    store(line, 1, 8'hff, 0);
    wait_cycles(40);
    l2.schedule_probe(line, cycle + 1, 1, lane);
    for (int i = 1; i < l2.probe_credits; i++) begin
      waiting.push_back(fresh_line(i % 4));
      l2.schedule_probe(waiting[i - 1], cycle + 1 + i, 1, lane);
    end
    wait_cycles(20);
    if (banks[1].beats_while_low == 2 && !l2.probe_outstanding_on(lane, line)) begin
      sdu_tb_log::error($sformatf("the probe on lane %0d of a line with an owned, released, unwritten buffer was answered before its write", lane));
    end
    if (l2.probe_outstanding_on(lane, line)) begin
      if (l2.probe_sent[lane].size() != l2.probe_credits) begin
        sdu_tb_log::error($sformatf("%0d probes wait on lane %0d behind the held one, expected %0d",
                                    l2.probe_sent[lane].size() - 1, lane, l2.probe_credits - 1));
      end

      // the other lane goes on
      if (probe_lanes > 1) begin
        other = fresh_line(3);
        l2.schedule_probe(other, cycle + 1, 1, 1 - lane);
        wait_cycles(10);
        if (l2.probe_outstanding_on(1 - lane, other)) begin
          sdu_tb_log::error($sformatf("a probe on lane %0d waited behind the held probe of lane %0d", 1 - lane, lane));
        end
      end
      if (l2.probe_credit[lane] == 0) begin
        l2.inject_probe(fresh_line(2), cycle + 1, lane);
      end else begin
        sdu_tb_log::error($sformatf("lane %0d holds %0d probe credits with every probe of the case unanswered", lane, l2.probe_credit[lane]));
      end
      wait_cycles(30);
      banks[1].hold_low = 0;
      wait_idle();
      expect_error_bits(ERROR_PROBE_OVERFLOW, $sformatf("probe beyond the credits of lane %0d", lane));
      write_register(REG_ERROR, ERROR_PROBE_OVERFLOW);
    end else begin
      step("the bank took the line with ready low, so no probe was held");
      banks[1].hold_low = 0;
      wait_idle();
    end
  endtask

  task automatic test_errors();
    longint start;
    bit [39:0] line;
    bit [39:0] other;
    bit [39:0] held;
    bit [31:0] value;
    bit [31:0] again;
    int index;
    int way;
    longint since;
    watchdog = 80000;

    // a probe before the probe credit: the agent is slow to come out of reset
    l2.agent_ready_delay = 80;
    rst_n = 0;
    presetn = 0;
    wait_cycles(24);
    apb_reset_release();
    release_core_reset(0, core_reset_ns());
    first_reset_done = 1;
    start = cycle;
    while (!l2.sdu_ready_seen) begin
      tick(start, 2000, "l2_sdu_ready");
    end
    wait_cycles(4);
    if (l2.agent_ready) begin
      sdu_tb_log::error("errors run: the agent came out of reset too early for the probe case");
    end
    l2.inject_probe(fresh_line(0), cycle + 1);
    wait_ready(1);
    l2.agent_ready_delay = 2;

    // register defaults
    step("register defaults");
    expect_register(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX, "default");
    expect_register(REG_LIMIT_PENDING, LIMIT_PENDING_MAX, "default");
    expect_register(REG_LIMIT_SQ, LIMIT_SQ_MAX, "default");
    expect_register(REG_STALL_EPOCH, 0, "default");
    expect_register(REG_STALL_PENDING, 0, "default");
    expect_register(REG_STALL_SQ, 0, "default");
    check_status("after reset");

    // sticky bit, cleared only by a one
    expect_error_bits(ERROR_PROBE_OVERFLOW, "probe without a credit");
    write_register(REG_ERROR, 32'h0);
    expect_error_bits(ERROR_PROBE_OVERFLOW, "ERROR written with zero");
    write_register(REG_ERROR, 32'hffff_fffd);
    expect_error_bits(ERROR_PROBE_OVERFLOW, "ERROR written with ones elsewhere");
    write_register(REG_ERROR, ERROR_PROBE_OVERFLOW);
    expect_error_bits(32'h0, "ERROR cleared");

    // slave errors and unused address bits
    expect_slave_error(1, REG_STATUS, 32'hffff_ffff, 0, "write to STATUS");
    check_status("after a write to STATUS");
    expect_slave_error(0, 12'h00c, 0, 1, "unlisted offset");
    expect_slave_error(0, 12'h01c, 0, 1, "unlisted offset");
    expect_slave_error(0, 12'h028, 0, 1, "unlisted offset");
    expect_slave_error(0, 12'h400, 0, 1, "unlisted offset");
    expect_slave_error(0, 12'hffc, 0, 1, "unlisted offset");
    expect_slave_error(1, 12'h00c, 32'h1, 0, "unlisted offset");
    expect_slave_error(1, 12'h800, 32'h1, 0, "unlisted offset");
    expect_register(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX, "after writes to unlisted offsets");
    expect_register(12'h003, LIMIT_EPOCHS_MAX, "address bits 1:0 ignored");
    write_register(12'h006, 32'd20);
    expect_register(REG_LIMIT_PENDING, 32'd20, "address bits 1:0 ignored on a write");
    set_limit(REG_LIMIT_PENDING, LIMIT_PENDING_MAX);

    // a probe beyond a lane's credits: with ready low the bank takes two beats at most, and three lines of two
    // beats wait, so the lane's first probe is held and three more wait behind it in the unit
    for (int lane = 0; lane < probe_lanes; lane++) begin
      case_probe_overflow(lane);
    end

    // commit slot without a credit, behind a fence held by the epoch limit
    step("commit slot without a credit");
    set_limit(REG_LIMIT_EPOCHS, 32'd2);
    clear_counters();
    since = cycle;
    held = fresh_line(0);
    l2.hold(held);
    store(held, 0, 8'hff, 0);
    fence_only();
    for (int i = 0; i < 16; i++) begin
      store(fresh_line(i % 4), i % 8, 8'hff, i == 0);
    end
    settle(COMMIT_CREDITS);
    if (core.credits != 0 || core.queue.size() != 0) begin
      sdu_tb_log::error($sformatf("commit overflow case: the core holds %0d credits and %0d slots, expected none",
                                  core.credits, core.queue.size()));
    end
    core.push_without_credit({fresh_line(3), 6'h0}, 8'hff);
    wait_cycles(60);
    expect_error_bits(ERROR_COMMIT_OVERFLOW, "slot without a credit");
    expect_counted(REG_STALL_EPOCH, since, 150, "fence held by the epoch limit");
    since = cycle;
    write_register(REG_STALL_EPOCH, 32'h0);
    wait_cycles(200);
    expect_counted(REG_STALL_EPOCH, since, 190, "cleared while the fence still waits, then no access for 200 cycles");
    l2.release_line(held);
    wait_idle();
    read_register(REG_STALL_EPOCH, value);
    wait_cycles(200);
    read_register(REG_STALL_EPOCH, again);
    if (again != value) begin
      sdu_tb_log::error($sformatf("STALL_EPOCH changed from %0d to %0d with no stall and no write", value, again));
    end
    write_register(REG_STALL_EPOCH, 32'h1234);
    expect_register(REG_STALL_EPOCH, 32'h0, "counter written");
    expect_error_bits(ERROR_COMMIT_OVERFLOW, "commit overflow is sticky");
    write_register(REG_ERROR, ERROR_COMMIT_OVERFLOW);
    set_limit(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MAX);

    // a sixteenth request credit on each lane in turn
    for (int lane = 0; lane < 2; lane++) begin
      step($sformatf("request credit overflow on lane %0d", lane));
      l2.credit_on_ack = 1;
      l2.hold_all = 1;
      l2.clear_counts();
      l2.extra_credit[lane] = 1;
      wait_cycles(20);
      for (int i = 0; i < 36; i++) begin
        store(fresh_line(i % 4), 0, 8'hff, 0);
      end
      settle(L2_REQUESTS);
      if (l2.lane_requests[0] != 15 || l2.lane_requests[1] != 15) begin
        sdu_tb_log::error($sformatf("credit overflow case: %0d and %0d requests on lanes 0 and 1, expected 15 each",
                                    l2.lane_requests[0], l2.lane_requests[1]));
      end
      l2.hold_all = 0;
      wait_idle();
      l2.credit_on_ack = 0;
      expect_error_bits(ERROR_CREDIT_OVERFLOW, $sformatf("sixteenth request credit on lane %0d", lane));
      write_register(REG_ERROR, ERROR_CREDIT_OVERFLOW);
    end

    // acknowledgment of an identifier never requested
    step("unexpected acknowledgment");
    l2.inject_ack(0, {3'(core.unit_epoch()), 6'd39}, 2'd1, cycle + 1);
    wait_cycles(30);
    expect_error_bits(ERROR_UNEXPECTED_ACK, "ack never requested");
    write_register(REG_ERROR, ERROR_UNEXPECTED_ACK);

    // the same identifier on both lanes of one cycle, lane 1 with another way
    step("repeated identifier in one cycle");
    line = fresh_line(2);
    l2.hold(line);
    store(line, 3, 8'hff, 0);
    start = cycle;
    while (l2.find_request(line) < 0) begin
      tick(start, 2000, "the request of the line");
    end
    index = l2.find_request(line);
    way = directory.free_way(line);
    since = l2.requests[index].due > cycle ? l2.requests[index].due + 2 : cycle + 2;
    l2.inject_ack(1, l2.requests[index].id, 2'(way + 1), since);
    l2.release_line(line, since);
    wait_idle();
    if (!l2.last_ack_cycle.exists(line)) begin
      sdu_tb_log::error("duplicate ack case: the line was never acknowledged");
    end
    expect_error_bits(ERROR_UNEXPECTED_ACK, "identifier repeated on lane 1");
    write_register(REG_ERROR, ERROR_UNEXPECTED_ACK);

    // a repeated ack must not release the next epoch early, and an ack of the wrong epoch is refused
    step("DR9: repeated and wrong-epoch acknowledgments");
    held = fresh_line(0);
    other = fresh_line(1);
    line = fresh_line(3);
    l2.hold(held);
    l2.hold(other);
    store(held, 0, 8'hff, 0);
    store(other, 0, 8'hff, 0);
    store(line, 0, 8'hff, 1);
    start = cycle;
    while (!l2.last_ack_cycle.exists(line) || l2.find_request(other) < 0 || l2.find_request(held) < 0) begin
      tick(start, 2000, "the requests of the case");
    end
    index = l2.find_request(other);
    l2.inject_ack(0, {l2.requests[index].id[8:6] + 3'd1, l2.requests[index].id[5:0]}, 2'd0, cycle + 2);
    index = l2.find_request(held);
    l2.inject_ack(1, l2.requests[index].id, 2'd3, cycle + 12);
    l2.release_line(held, cycle + 4);
    wait_cycles(150);
    if (reference.pending_count(line) == 0) begin
      sdu_tb_log::error("a repeated or wrong-epoch ack released the next epoch");
    end
    l2.release_line(other);
    wait_idle();
    expect_error_bits(ERROR_UNEXPECTED_ACK, "repeated and wrong-epoch acks");
    write_register(REG_ERROR, ERROR_UNEXPECTED_ACK);

    // the unit still runs clean traffic
    step("clean traffic after the errors");
    make_pool(2, 5);
    busy_models(40, 10, 20);
    start_traffic();
    wait_cycles(1500);
    traffic_on = 0;
    wait_idle();
    quiet_models();
    finish_run();
  endtask

  // A read of ERROR, with a bit set, whose setup phase starts up to 10 ns before rst_n falls. The clk side cannot
  // have answered it yet, so it ends with apb_pslverr once the pclk side sees the reset.
  task automatic case_access_over_reset(int phases);
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    real offset;
    realtime fell;
    for (int phase = 0; phase < phases; phase++) begin
      offset = 10.0 * phase / phases;
      step($sformatf("DR7: core reset %0.2f ns into an access to ERROR", offset));
      l2.inject_ack(0, 9'h1ff, 2'd0, cycle + 1);
      wait_cycles(20);
      fork
        u_apb.access(0, REG_ERROR, '0, value, error, waits, abandoned);
        begin
          @(posedge apb_psel);
          #(offset);
          rst_n = 0;
          fell = $realtime;
          release_core_reset(fell, reset_low_ns > 0.0 ? reset_low_ns : core_reset_ns());
        end
      join
      if (!error || abandoned) begin
        sdu_tb_log::error($sformatf("read of ERROR under way when rst_n fell %0.2f ns after its setup phase: ended with pslverr %b and 0x%08h, %0d wait states",
                                    offset, error, value, waits));
      end
      wait_ready(0);
      expect_error_bits(32'h0, "after the core reset");
    end
  endtask

  // each reset alone in mid-traffic, and an access on every port as each ends

  task automatic test_resets();
    bit [31:0] value;
    bit error;
    int waits;
    bit abandoned;
    bit [31:0] stall_before;
    watchdog = 80000;
    power_on();

    // counters, an error bit and traffic to lose
    make_pool(2, 5);
    busy_models(60, 20, 25);
    set_limit(REG_LIMIT_SQ, 32'd2, 0);
    set_limit(REG_LIMIT_PENDING, 32'd3);
    l2.inject_ack(1, 9'h1ff, 2'd0, cycle + 1);
    start_traffic();
    wait_cycles(1200 + random.below(200));
    read_register(REG_STALL_SQ, value);
    if (value == 0) begin
      sdu_tb_log::error("resets run: the traffic caused no store-queue stall to clear");
    end
    expect_error_bits(ERROR_UNEXPECTED_ACK, "ack never requested, before the core reset");
    wait_cycles(random.below(40));

    // core reset in mid-traffic, limits written and clk-domain registers refused during it
    step("DR6: core reset in mid-traffic");
    traffic_on = 0;
    core_reset_assert();
    wait_cycles(40);
    step("DR7: APB accesses during the core reset");
    write_register(REG_LIMIT_EPOCHS, 32'd3);
    write_register(REG_LIMIT_PENDING, 32'd5);
    write_register(REG_LIMIT_SQ, 32'h7f);
    expect_slave_error(0, REG_STALL_SQ, 0, 0, "read during the core reset");
    expect_slave_error(0, REG_ERROR, 0, 0, "read during the core reset");
    expect_slave_error(0, REG_STATUS, 0, 0, "read during the core reset");
    expect_slave_error(1, REG_ERROR, 32'hf, 0, "write during the core reset");
    expect_slave_error(1, REG_STALL_EPOCH, 32'h0, 0, "write during the core reset");
    expect_register(REG_LIMIT_EPOCHS, 32'd3, "written during the core reset");
    expect_register(REG_LIMIT_SQ, LIMIT_SQ_MAX, "written during the core reset");
    quiet_models();

    // first cycle after: apb access, and the first slot, ack and probe as soon as each is allowed
    step("DR6, DR7: first accesses after the core reset, limits written during it");
    l2.probe_on_credit = probe_lanes > 1 ? 2'b11 : 2'b01;
    l2.probe_on_credit_line[0] = fresh_line(2);
    l2.probe_on_credit_line[1] = fresh_line(3);
    core_reset_release();
    fork
      begin
        bit [31:0] first_value;
        bit first_error;
        int first_waits;
        bit first_abandoned;
        u_apb.access(0, REG_STALL_SQ, '0, first_value, first_error, first_waits, first_abandoned);
        if (!first_error && first_value != 0) begin
          sdu_tb_log::error($sformatf("STALL_SQ reads %0d just after the core reset", first_value));
        end
      end
    join_none
    expect_epoch_limit(3, "epoch limit written during the core reset", 1);
    if (l2.first_request_cycle < 0 || l2.last_ack_cycle[l2.first_request_line] != l2.first_request_cycle) begin
      sdu_tb_log::error("the first request after the core reset was not acknowledged in the cycle after it");
    end
    if (l2.probe_on_credit != 0) begin
      sdu_tb_log::error($sformatf("the probe credits of lanes %b never came after the core reset", l2.probe_on_credit));
    end
    expect_error_bits(32'h0, "after the core reset");
    expect_register(REG_STALL_PENDING, 32'h0, "after the core reset");
    expect_pending_limit(5, 12, "pending limit written during the core reset");
    restore_limits();
    case_access_over_reset(80);

    // apb reset in mid-traffic, abandoning an access to a clk-domain register
    step("APB reset in mid-traffic");
    set_limit(REG_LIMIT_EPOCHS, 32'd4, 0);
    set_limit(REG_LIMIT_SQ, 32'd7, 0);
    set_limit(REG_LIMIT_PENDING, 32'd9);
    make_pool(2, 5);
    busy_models(60, 20, 25);
    start_traffic();
    wait_cycles(1500);
    read_register(REG_STALL_SQ, stall_before);
    if (stall_before == 0) begin
      sdu_tb_log::error("resets run: the traffic caused no store-queue stall before the APB reset");
    end
    // a stale completion of this read would show its nonzero count in the next access
    fork
      begin
        u_apb.access(0, REG_STALL_SQ, '0, value, error, waits, abandoned);
        if (!abandoned) begin
          sdu_tb_log::error("the APB reset did not abandon the access in progress");
        end
      end
    join_none
    repeat (3) @(posedge pclk);
    apb_reset_assert();
    repeat (6) @(posedge pclk);
    apb_reset_release();

    // the slave may still be in its synchronized reset for this access, so wait states are allowed here
    u_apb.access(0, REG_LIMIT_EPOCHS, '0, value, error, waits, abandoned);
    if (error || abandoned || value != LIMIT_EPOCHS_MAX) begin
      sdu_tb_log::error($sformatf("first access after the APB reset: LIMIT_EPOCHS reads 0x%08h, pslverr %b, expected the default",
                                  value, error));
    end
    expect_error_bits(32'h0, "after the APB reset");
    read_register(REG_STALL_SQ, value);
    if (value < stall_before) begin
      sdu_tb_log::error($sformatf("STALL_SQ went from %0d to %0d over the APB reset, which does not reset counters", stall_before, value));
    end
    expect_register(REG_LIMIT_PENDING, LIMIT_PENDING_MAX, "after the APB reset");
    expect_register(REG_LIMIT_SQ, LIMIT_SQ_MAX, "after the APB reset");
    wait_cycles(1000);
    traffic_on = 0;
    wait_idle();
    quiet_models();
    wait_cycles(LIMIT_DELIVERY);
    expect_epoch_limit(LIMIT_EPOCHS_MAX, "default epoch limit after the APB reset");
    expect_sq_limit(20, 20, "default store-queue limit after the APB reset");

    // the defaults wait in the pclk domain until presetn rises, so each limit keeps acting exactly meanwhile
    step("APB reset alone: the clk domain keeps its limits while presetn is low");
    set_limit(REG_LIMIT_EPOCHS, 32'd3, 0);
    set_limit(REG_LIMIT_PENDING, 32'd5, 0);
    set_limit(REG_LIMIT_SQ, 32'd4);
    apb_reset_assert();
    wait_cycles(LIMIT_DELIVERY);
    expect_sq_limit(4, 12, "store-queue limit 4 while presetn is low");
    expect_pending_limit(5, 12, "pending limit 5 while presetn is low");
    expect_epoch_limit(3, "epoch limit 3 while presetn is low");
    apb_reset_release();
    u_apb.access(0, REG_LIMIT_SQ, '0, value, error, waits, abandoned);
    if (error || abandoned || value != LIMIT_SQ_MAX) begin
      sdu_tb_log::error($sformatf("first access after a long APB reset: LIMIT_SQ reads 0x%08h, pslverr %b, expected the default",
                                  value, error));
    end
    wait_cycles(LIMIT_DELIVERY);
    expect_sq_limit(20, 20, "default store-queue limit after a long APB reset");
    expect_epoch_limit(LIMIT_EPOCHS_MAX, "default epoch limit after a long APB reset");
    finish_run();
  endtask

  // review cases on ownership and merging

  // stores to one line, one or two a cycle, through its bank writes
  task automatic case_stream_through_write();
    longint start;
    bit [39:0] line;
    step("DR1, model D: stores streamed through the write of their line");
    line = fresh_line(0);
    store(line, 0, 8'hff, 0);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_idle();
    for (int i = 0; i < 120; i++) begin
      store(line, random.below(8), random_mask(), 0);
    end
    wait_idle();
    banks[0].stall_per_mille = 150;
    for (int i = 0; i < 120; i++) begin
      store(line, random.below(8), random_mask(), 0);
    end
    wait_idle();
    banks[0].stall_per_mille = 0;
  endtask

  // a probe held by a released, owned line while stores to it keep coming
  task automatic case_probe_under_stream(bit [1:0] lanes);
    longint start;
    longint responses;
    bit [39:0] line;
    step($sformatf("DR2: held probe under a stream of stores, probe lanes %b", lanes));
    line = fresh_line(1);
    store(line, 0, 8'hff, 0);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_idle();
    l2.max_response_wait = 0;
    for (int i = 0; i < 600; i++) begin
      store(line, i % 8, random_mask(), 0);
    end
    wait_cycles(60);
    responses = l2.responses_total;
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        l2.schedule_probe(line, cycle + 1, 1, lane);
      end
    end
    wait_cycles(400);
    if (l2.responses_total != responses + $countones(lanes) || l2.probes_outstanding() != 0) begin
      sdu_tb_log::error($sformatf("a held probe of %s was not answered within 400 cycles of stores to its line",
                                  sdu_tb_reference::line_text(line)));
    end
    wait_idle();
    sdu_tb_log::note($sformatf("held probe answered after %0d cycles", l2.max_response_wait));
  endtask

  // a store that joins its buffer around the grant cycle
  task automatic case_store_at_grant(int offset);
    bit [39:0] line;
    longint at;
    step($sformatf("DR3, model E: store at the grant cycle, offset %0d", offset));
    line = fresh_line(2);
    l2.hold(line);
    store(line, 4, 8'hff, 0);
    store(line, 5, 8'h0f, 0);
    wait_cycles(30);
    at = cycle + 20;
    l2.release_line(line, at);
    store(line, 4, 8'hff, 0, at + offset);
    store(line, 4, 8'h3c, 0, at + offset);
    wait_idle();
  endtask

  // a store that joins its buffer around the revoke cycle; the older store must win nothing
  task automatic case_store_at_revoke(int offset, bit [1:0] lanes);
    longint start;
    bit [39:0] held;
    bit [39:0] line;
    longint at;
    step($sformatf("DR3, model E: store at the revoke cycle, offset %0d, probe lanes %b", offset, lanes));
    held = fresh_line(0);
    line = fresh_line(3);
    l2.hold(held);
    store(held, 0, 8'hff, 0);
    store(line, 2, 8'hff, 1);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_cycles(20);
    at = cycle + 20;
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        l2.schedule_probe(line, at, 1, lane);
      end
    end
    l2.other_hold_min = 40;
    l2.other_hold_max = 40;
    store(line, 2, 8'hff, 0, at + offset);
    store(line, 2, 8'hf0, 0, at + offset);
    l2.release_line(held, at + 25);
    wait_idle();
    l2.other_hold_min = 4;
    l2.other_hold_max = 30;
  endtask

  // both ack lanes and probes on one slice in one cycle. Mode 0 and 1 probe the target on lane 0 or 1, mode 2
  // probes it on lane 0 and another acknowledged line on lane 1, and mode 3 probes the target on both lanes.
  task automatic case_two_acks_and_probe(int variant, int mode);
    longint start;
    bit [39:0] held;
    bit [39:0] first;
    bit [39:0] second;
    bit [39:0] third;
    bit [39:0] target;
    bit [39:0] acked [2];
    bit [1:0] probed;
    longint at;
    longint requests [2];
    longint responses [2];
    longint third_requests;
    step($sformatf("DR4, model F: two acks and probes in one slice in one cycle, variant %0d, mode %0d", variant, mode));
    held = fresh_line(0);
    first = fresh_line(1);
    second = fresh_line(1);
    third = fresh_line(1);
    l2.hold(held);
    if (variant != 1) begin
      store(held, 0, 8'hff, 0);
    end
    if (variant == 2) begin
      store(third, 0, 8'hff, 1);
      start = cycle;
      while (!directory.core_owns(third)) begin
        tick(start, 2000, "ownership of the line");
      end
    end
    l2.hold(first);
    l2.hold(second);
    store(first, 1, 8'hff, variant != 1 && variant != 2);
    store(second, 2, 8'hff, 0);
    start = cycle;
    while (l2.find_request(first) < 0 || l2.find_request(second) < 0) begin
      tick(start, 2000, "the requests of the case");
    end
    wait_cycles(10);
    at = cycle + 10;
    l2.release_line(first, at);
    l2.release_line(second, at);
    target = variant == 2 ? third : first;
    acked = '{first, second};
    probed = '0;
    case (mode)
      0, 1: begin
        l2.schedule_probe(target, at, 1, mode);
      end
      2: begin
        l2.schedule_probe(target, at, 1, 0);
        l2.schedule_probe(variant == 2 ? first : second, at, 1, 1);
        probed[variant == 2 ? 0 : 1] = 1;
      end
      default: begin
        l2.schedule_probe(target, at, 1, 0);
        l2.schedule_probe(target, at, 1, 1);
      end
    endcase
    if (variant != 2) begin
      probed[0] = 1;
    end
    for (int i = 0; i < 2; i++) begin
      requests[i] = l2.line_requests[acked[i]];
      responses[i] = l2.line_responses.exists(acked[i]) ? l2.line_responses[acked[i]] : 0;
    end
    third_requests = l2.line_requests.exists(third) ? l2.line_requests[third] : 0;
    wait_cycles(60);
    if (variant == 2 && l2.line_requests[third] != third_requests + 1) begin
      sdu_tb_log::error($sformatf("probe of an owned line of an unreleased epoch, mode %0d: the line was requested %0d times more, expected once",
                                  mode, l2.line_requests[third] - third_requests));
    end
    for (int i = 0; i < 2; i++) begin
      if (variant != 1 && probed[i] && l2.line_requests[acked[i]] != requests[i] + 1) begin
        sdu_tb_log::error($sformatf("ack and probe of one unreleased entry in one cycle: %s was requested %0d times more, expected once",
                                    sdu_tb_reference::line_text(acked[i]), l2.line_requests[acked[i]] - requests[i]));
      end
    end
    l2.release_line(held, cycle + 1);
    wait_idle();
    for (int i = 0; i < 2; i++) begin
      if (!probed[i]) begin
        continue;
      end
      if (!l2.line_responses.exists(acked[i]) || l2.line_responses[acked[i]] != responses[i] + (mode == 3 ? 2 : 1)) begin
        sdu_tb_log::error($sformatf("ack and probe of one entry in one cycle: %0d probes of %s answered, expected %0d",
                                    l2.line_responses.exists(acked[i]) ? l2.line_responses[acked[i]] - responses[i] : 0,
                                    sdu_tb_reference::line_text(acked[i]), mode == 3 ? 2 : 1));
      end else if (variant == 1 && l2.response_pending[acked[i]] != 0) begin
        sdu_tb_log::error($sformatf("ack and probe of one released entry in one cycle: the probe of %s was answered before the line was written",
                                    sdu_tb_reference::line_text(acked[i])));
      end
    end
  endtask

  // an ack and a probe of a line in one cycle, whose entry's epoch is not released: the entry stays unowned and
  // sends its request again, once
  task automatic ack_meets_probe(input bit [39:0] line, input int entry, input int lane);
    longint start;
    longint requests;
    longint at;

    // nothing else about: no probe queued, the line back from the other core and a way free for it
    start = cycle;
    while (l2.probe_queue.size() != 0 || l2.probes_outstanding() != 0
           || directory.owner_of(line) == sdu_tb_directory::OTHER
           || (!directory.core_owns(line) && directory.free_way(line) < 0)) begin
      if (l2.probe_queue.size() == 0 && directory.owner_of(line) == sdu_tb_directory::NONE
          && directory.free_way(line) < 0) begin
        l2.evict_for(line);
      end
      tick(start, 1000, $sformatf("a quiet port and a way for the line of entry %0d", entry));
    end
    requests = l2.line_requests[line];
    at = cycle + 4;
    l2.release_line(line, at);
    l2.schedule_probe(line, at, 1, lane);
    while (cycle <= at) begin
      @(posedge clk);
    end
    l2.hold(line);
    wait_cycles(4);
    if (!l2.last_ack_cycle.exists(line) || l2.last_ack_cycle[line] != at || !l2.last_probe_cycle[lane].exists(line)
        || l2.last_probe_cycle[lane][line] != at) begin
      sdu_tb_log::error($sformatf("entry %0d: the ack and the lane %0d probe of %s did not leave in cycle %0d together",
                                  entry, lane, sdu_tb_reference::line_text(line), at));
      return;
    end
    start = cycle;
    while (l2.line_requests[line] == requests && cycle - start < 60) begin
      @(posedge clk);
    end
    wait_cycles(20);
    if (l2.line_requests[line] != requests + 1) begin
      sdu_tb_log::error($sformatf("ack and lane %0d probe of unreleased entry %0d in one cycle: %s was requested %0d times more, expected once",
                                  lane, entry, sdu_tb_reference::line_text(line), l2.line_requests[line] - requests));
    end
  endtask

  // Every entry holds a line of the released epoch whose ack the L2 keeps back, and a fence opens the next epoch.
  // An entry freed in a full bank becomes its candidate, and with four more entries of the bank free for the
  // reserve a line of the new epoch alone takes it. Each later line takes the lowest entry then free in the
  // bank, as one more entry of it is freed each time. Each entry that a line takes then meets an ack and a probe
  // in one cycle on each lane.
  task automatic case_unreleased_ack_probe(input int bank, input int first, input int tests,
                                           inout bit covered [PENDING_ENTRIES][2]);
    bit [39:0] by_entry [PENDING_ENTRIES];
    bit [39:0] freed [$];
    bit [39:0] lines [$];
    int pool [$];
    int entry;
    longint start;
    step($sformatf("ack and probe of one entry in one cycle, epoch not released, bank %0d from entry %0d", bank, first));
    fill_entries(4'b1111, by_entry);
    fence_only();
    for (int index = 0; index < 10; index++) begin
      if (index != first) begin
        pool.push_back(10 * bank + index);
      end
    end
    freed = {by_entry[10 * bank + first]};
    free_entries(freed);
    freed.delete();
    for (int i = 0; i < 4; i++) begin
      freed.push_back(by_entry[pool.pop_front()]);
    end
    free_entries(freed);
    for (int test = 0; test < tests; test++) begin
      if (test > 0) begin
        freed = {by_entry[pool.pop_front()]};
        free_entries(freed);
      end
      lines.push_back(fresh_line(test % 4));
      l2.hold(lines[test]);
      store(lines[test], 0, 8'hff, 0);
      start = cycle;
      while (l2.find_request(lines[test]) < 0) begin
        tick(start, 500, "the request of the line of the new epoch");
      end
      entry = l2.request_entry[lines[test]];
      sdu_tb_log::note($sformatf("line %0d of the new epoch in entry %0d", test, entry));
      for (int lane = 0; lane < probe_lanes; lane++) begin
        ack_meets_probe(lines[test], entry, lane);
        covered[entry][lane] = 1;
      end
    end
    foreach (lines[i]) begin
      l2.release_line(lines[i]);
    end
    foreach (by_entry[i]) begin
      l2.release_line(by_entry[i]);
    end
    wait_idle();
  endtask

  // buffer n is reached with n others taken, then filled with all eight words
  task automatic case_every_buffer();
    bit [39:0] line;
    longint start;
    step("every line buffer of every slice written with all 64 bytes");
    for (int slice = 0; slice < 4; slice++) begin
      for (int taken = 0; taken < LB_ENTRIES; taken++) begin
        l2.hold_all = 1;
        for (int i = 0; i < taken; i++) begin
          store(fresh_line(slice), random.below(8), random_mask(), 0);
        end
        line = fresh_line(slice);
        for (int word = 0; word < 8; word++) begin
          store(line, word, 8'hff, 0);
        end
        wait_cycles(taken / 2 + 24);
        l2.hold_all = 0;
        start = cycle;
        while (core.queue.size() != 0 || reference.pending_total != 0) begin
          tick(start, 3000, "the writes of the buffer case");
        end
      end
    end
    wait_idle();
  endtask

  // two stores to one word become the two oldest eligible entries, everything between them held back;
  // with the lowest free entry taken first the older one sits in entry 0, or one entry above the younger
  task automatic case_pick_order();
    bit [39:0] lines [4];
    bit [39:0] between [4];
    bit [39:0] below [4];
    longint start;
    step("older store in entry 0, younger one k entries above, eligible together");
    for (int k = 0; k <= SQ_ENTRIES - 2; k++) begin
      for (int slice = 0; slice < 4; slice++) begin
        lines[slice] = fresh_line(slice);
        between[slice] = fresh_line(slice);
        l2.hold(lines[slice]);
        l2.hold(between[slice]);
        store(lines[slice], 3, 8'hff, 0);
      end
      for (int i = 0; i < k; i++) begin
        for (int slice = 0; slice < 4; slice++) begin
          store(between[slice], i % 8, random_mask(), 0);
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        store(lines[slice], 3, 8'hff, 0);
      end
      wait_sent();
      release_and_write(lines);
      release_and_write(between);
    end

    step("older store one entry above the younger one, eligible together");
    for (int y = 0; y <= SQ_ENTRIES - 2; y++) begin
      for (int slice = 0; slice < 4; slice++) begin
        lines[slice] = fresh_line(slice);
        between[slice] = fresh_line(slice);
        below[slice] = fresh_line(slice);
        l2.hold(lines[slice]);
        l2.hold(between[slice]);
        l2.hold(below[slice]);
      end
      for (int i = 0; i < y; i++) begin
        for (int slice = 0; slice < 4; slice++) begin
          store(below[slice], i % 8, random_mask(), 0);
        end
      end
      for (int slice = 0; slice < 4; slice++) begin
        store(between[slice], 0, 8'hff, 0);
        store(lines[slice], 5, 8'hff, 0);
      end
      wait_sent();
      release_and_write(between);
      for (int slice = 0; slice < 4; slice++) begin
        store(lines[slice], 5, 8'hff, 0);
      end
      wait_sent();
      release_and_write(lines);
      release_and_write(below);
    end
    wait_idle();
  endtask

  // each store-queue entry in turn holds the only store that can merge, while the other entries hold stores
  // to a line that waits for its ack and one more store waits for room. That store takes the entry in the
  // cycle in which the picked store merges.
  task automatic case_entry_reuse();
    bit [39:0] held [4];
    bit [39:0] lines [4];
    longint start;
    step("each store-queue entry taken again by a waiting store in the cycle after its pick");
    for (int k = 0; k < SQ_ENTRIES; k++) begin
      for (int slice = 0; slice < 4; slice++) begin
        held[slice] = fresh_line(slice);
        lines[slice] = fresh_line(slice);
        l2.hold(held[slice]);
        l2.hold(lines[slice]);
      end
      for (int i = 0; i <= SQ_ENTRIES; i++) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (i == k) begin
            store(lines[slice], random.below(8), 8'hff, 0);
          end else begin
            store(held[slice], i % 8, random_mask(), 0);
          end
        end
      end
      wait_sent();
      for (int slice = 0; slice < 4; slice++) begin
        l2.release_line(lines[slice]);
      end
      start = cycle;
      while (reference.pending_count(lines[0]) + reference.pending_count(lines[1]) + reference.pending_count(lines[2])
             + reference.pending_count(lines[3]) != 0) begin
        tick(start, 2000, "the writes of the lines with the eligible stores");
      end
      for (int slice = 0; slice < 4; slice++) begin
        l2.release_line(held[slice]);
      end
      start = cycle;
      while (reference.pending_total != 0) begin
        tick(start, 2000, "the writes of the held lines");
      end
    end
    wait_idle();
  endtask

  // word and mask of store k to a line, full words first or each full word followed by its single bytes,
  // so every single byte is also written by an older full word
  function automatic void overlap_store(int order, int k, output int word, output bit [7:0] mask);
    int single;
    if (order == 0) begin
      single = k - 4;
      word = k < 4 ? k : single / 8;
      mask = k < 4 ? 8'hff : 8'(1 << (single % 8));
    end else begin
      word = k / 9;
      mask = k % 9 == 0 ? 8'hff : 8'(1 << (k % 9 - 1));
    end
  endfunction

  // full store queues of stores to one owned line, in an epoch that waits behind a held store of the epoch
  // before. A store merged before the release would come ahead of the older full word and lose its byte. The
  // two orders put the younger stores in different entries, and eight rounds release each epoch number in turn.
  task automatic case_unreleased_merge();
    bit [39:0] held;
    bit [39:0] lines [4];
    bit tested [4];
    bit first;
    string where;
    int word;
    bit [7:0] mask;
    longint start;
    for (int order = 0; order < 2; order++) begin
      for (int group = 0; group < 2; group++) begin
        for (int slice = 0; slice < 4; slice++) begin
          tested[slice] = (slice == 3) == (group == 1);
        end
        where = group == 0 ? "slices 0 to 2" : "slice 3";
        step($sformatf("full store queues of an unreleased epoch on owned lines, order %0d, %s", order, where));
        for (int round = 0; round < EPOCHS; round++) begin
          held = fresh_line(group == 0 ? 3 : 0);
          l2.hold(held);
          store(held, 0, 8'hff, 0);
          for (int slice = 0; slice < 4; slice++) begin
            lines[slice] = fresh_line(slice);
          end
          first = 1;
          for (int k = 0; k < SQ_ENTRIES; k++) begin
            overlap_store(order, k, word, mask);
            for (int slice = 0; slice < 4; slice++) begin
              if (tested[slice]) begin
                store(lines[slice], word, mask, first);
                first = 0;
              end
            end
          end
          start = cycle;
          for (int slice = 0; slice < 4; slice++) begin
            while (tested[slice] && !directory.core_owns(lines[slice])) begin
              tick(start, 2000, "ownership of the lines of the unreleased epoch");
            end
          end
          wait_cycles(40);
          l2.release_line(held);
          start = cycle;
          while (core.queue.size() != 0 || reference.pending_total != 0) begin
            tick(start, 2000, "the writes of the released lines");
          end
        end
      end
    end
    wait_idle();
  endtask

  task automatic wait_sent();
    longint start;
    start = cycle;
    while (core.queue.size() != 0) begin
      tick(start, 2000, "the stores to leave the core");
    end
    wait_cycles(16);
  endtask

  task automatic release_and_write(input bit [39:0] lines [4]);
    longint start;
    for (int slice = 0; slice < 4; slice++) begin
      l2.release_line(lines[slice]);
    end
    start = cycle;
    while (reference.pending_count(lines[0]) + reference.pending_count(lines[1]) + reference.pending_count(lines[2])
           + reference.pending_count(lines[3]) != 0) begin
      tick(start, 2000, "the writes of the pick case");
    end
  endtask

  // A slice reports an epoch drained once its close token is in and it holds no buffer of
  // that epoch, whatever buffers of younger epochs it holds. With the epoch limit at 2, the
  // older epoch's last buffer waits for its acknowledgment in the slice while the next epoch
  // takes every other buffer, whose acknowledgments the L2 then holds. Once the older buffer
  // is written, the older epoch must retire, so that a fence can open a third epoch. The
  // older buffer sits in entry 0 in the first eight rounds and in entry 1 in the next eight,
  // and each round starts three epochs after the last, so every buffer holds the next epoch
  // while each epoch number drains.
  task automatic case_retire_under_younger(int slice);
    bit [39:0] first;
    bit [39:0] older;
    bit [39:0] younger [$];
    longint received;
    longint passed;
    longint start;
    step($sformatf("each epoch retires while the next one holds every other buffer of slice %0d unacknowledged", slice));
    set_limit(REG_LIMIT_EPOCHS, LIMIT_EPOCHS_MIN);
    for (int round = 0; round < 2 * EPOCHS; round++) begin
      wait_idle();
      if (round >= EPOCHS) begin
        first = fresh_line(slice);
        store(first, 0, 8'hff, 0);
      end
      older = fresh_line(slice);
      l2.hold(older);
      store(older, random.below(8), random_mask(), 0);
      if (round >= EPOCHS) begin
        start = cycle;
        while (reference.pending_count(first) != 0) begin
          tick(start, 2000, "the write of the line before the older one");
        end
      end
      younger.delete();
      for (int i = 0; i < LB_ENTRIES - 1; i++) begin
        younger.push_back(fresh_line(slice));
        l2.hold(younger[i]);
        store(younger[i], random.below(8), random_mask(), i == 0);
      end
      wait_sent();
      l2.release_line(older, cycle);
      start = cycle;
      while (reference.pending_count(older) != 0) begin
        tick(start, 2000, "the write of the older epoch's last buffer");
      end
      settle(COMMIT_CREDITS);
      received = core.credits_received;
      fence_only();
      settle(COMMIT_CREDITS);
      passed = core.credits_received - received;
      if (passed != 1) begin
        sdu_tb_log::error($sformatf("round %0d: %0d slots left the commit buffer for the fence after epoch %0d, expected 1, with the older epoch written and the next one in every other buffer of slice %0d",
                                    round, passed, (core.unit_epoch() + 6) % 8, slice));
      end
      foreach (younger[i]) begin
        l2.release_line(younger[i], cycle);
      end
      wait_idle();
      fence_only();
    end
    restore_limits();
    wait_idle();
  endtask

  task automatic test_hazards();
    bit covered [PENDING_ENTRIES][2];
    watchdog = 120000;
    foreach (covered[entry, lane]) begin
      covered[entry][lane] = 0;
    end
    power_on();
    quiet_models();
    l2.latency_min = 3;
    l2.latency_max = 3;
    case_stream_through_write();
    for (int lanes = 1; lanes < (probe_lanes > 1 ? 4 : 2); lanes++) begin
      case_probe_under_stream(2'(lanes));
    end
    for (int offset = -12; offset <= 6; offset++) begin
      case_store_at_grant(offset);
    end
    for (int lanes = 1; lanes < (probe_lanes > 1 ? 4 : 2); lanes++) begin
      for (int offset = -12; offset <= 6; offset++) begin
        case_store_at_revoke(offset, 2'(lanes));
      end
    end
    for (int mode = 0; mode < (probe_lanes > 1 ? 4 : 1); mode++) begin
      for (int variant = 0; variant < 3; variant++) begin
        case_two_acks_and_probe(variant, mode);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      case_unreleased_ack_probe(bank, 9, 6, covered);
      for (int first = 8; first >= 5; first--) begin
        case_unreleased_ack_probe(bank, first, 1, covered);
      end
    end
    for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
      for (int lane = 0; lane < probe_lanes; lane++) begin
        if (!covered[entry][lane]) begin
          sdu_tb_log::error($sformatf("no ack met a lane %0d probe in one cycle in unreleased entry %0d", lane, entry));
        end
      end
    end
    case_every_buffer();
    case_pick_order();
    case_entry_reuse();
    case_unreleased_merge();
    for (int slice = 0; slice < 4; slice++) begin
      case_retire_under_younger(slice);
    end
    finish_run();
  endtask

  // cases from the protocol models' counterexamples

  // epochs with no store retire in order behind a held one
  task automatic case_empty_epochs(int empties);
    bit [39:0] held;
    step($sformatf("model A: %0d empty epochs behind a held one", empties));
    held = fresh_line(0);
    l2.hold(held);
    store(held, 0, 8'hff, 0);
    for (int i = 0; i < empties; i++) begin
      fence_only();
    end
    store(fresh_line(1), 0, 8'hff, 1);
    for (int i = 0; i < 10; i++) begin
      store(fresh_line(i % 4), 1, 8'hff, 1);
      if (i % 3 == 0) begin
        fence_only();
      end
    end
    wait_cycles(50);
    l2.release_line(held);
    wait_idle();
    check_status("empty epochs");
  endtask

  // a probe just after the last beat of a line, then a fence and stores to the line, acks out of order
  task automatic case_stale_hold(int delay, int lane);
    bit [39:0] line;
    longint start;
    step($sformatf("model B: probe on lane %0d %0d cycles after the last beat, new epoch on the line", lane, delay));
    line = fresh_line(2);
    store(line, 0, 8'hff, 0);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_idle();
    l2.youngest_first = 1;
    l2.youngest_first_line = line;
    l2.other_hold_min = 10;
    l2.other_hold_max = 10;
    reference.watch_line = line;
    reference.watch_armed = 1;
    reference.watch_cycle = -1;
    trigger_probe_delay = delay;
    trigger_probe_lane = lane;
    trigger_hold = 30;
    trigger_store_count = 2;
    trigger_armed = 1;
    store(line, 0, 8'h3c, 0);
    start = cycle;
    while (trigger_armed) begin
      tick(start, 2000, "the write of the line");
    end
    wait_cycles(60);
    l2.schedule_probe(line, cycle + 1, 1, lane);
    wait_idle();
    l2.youngest_first = 0;
    l2.other_hold_min = 4;
    l2.other_hold_max = 30;
    trigger_probe_delay = -1;
    trigger_hold = 0;
  endtask

  // a revoked line is requested again before the response, and the l2 keeps rule 2
  task automatic case_resend_before_response(int lane);
    bit [39:0] held;
    bit [39:0] line;
    longint requests;
    longint start;
    step($sformatf("model C: request sent again before the probe response, probe on lane %0d", lane));
    held = fresh_line(0);
    line = fresh_line(3);
    l2.hold(held);
    store(held, 0, 8'hff, 0);
    store(line, 0, 8'hff, 1);
    store(line, 1, 8'h0f, 0);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_cycles(10);
    requests = l2.line_requests[line];
    l2.other_hold_min = 40;
    l2.other_hold_max = 40;
    l2.schedule_probe(line, cycle + 1, 1, lane);
    wait_cycles(30);
    if (l2.line_requests[line] != requests + 1) begin
      sdu_tb_log::error("a line given up by an unreleased epoch was not requested again");
    end
    l2.release_line(held, cycle + 5);
    wait_idle();
    l2.other_hold_min = 4;
    l2.other_hold_max = 30;
  endtask

  // a store arriving around the select cycle of its line's write
  task automatic case_join_at_select(int offset);
    bit [39:0] line;
    longint start;
    longint at;
    step($sformatf("model D: second store %0d cycles after the first", offset));
    line = fresh_line(1);
    store(line, 0, 8'hff, 0);
    start = cycle;
    while (!directory.core_owns(line)) begin
      tick(start, 2000, "ownership of the line");
    end
    wait_idle();
    at = cycle + 10;
    store(line, 2, 8'hff, 0, at);
    store(line, 6, 8'hff, 0, at);
    store(line, 2, 8'h5a, 0, at + offset);
    store(line, 6, 8'h81, 0, at + offset);
    wait_idle();
  endtask

  // stores to the line of a two-beat write, sent a set number of cycles after the ack that the l2 times, so
  // each step of the offset moves their lookup one cycle closer to the select of the write and then past it
  task automatic select_meets_store(input int slice, input int offset, output longint requests);
    bit [39:0] line;
    longint start;
    longint at;
    line = fresh_line(slice);
    l2.hold(line);
    store(line, 2, 8'hff, 0);
    store(line, 6, 8'hff, 0);
    start = cycle;
    while (core.queue.size() != 0 || l2.find_request(line) < 0) begin
      tick(start, 2000, "the request of the line");
    end
    wait_cycles(16);
    at = cycle + 4;
    l2.release_line(line, at);
    store(line, 2, 8'h5a, 0, at + offset);
    store(line, 6, 8'h81, 0, at + offset);
    start = cycle;
    while (core.queue.size() != 0 || reference.pending_count(line) != 0 || l2.find_request(line) >= 0) begin
      tick(start, 2000, "the writes of the line");
    end
    wait_cycles(8);
    requests = l2.line_requests[line];
  endtask

  // the line of the write in each buffer in turn, with the buffers below held by lines that wait for their
  // ack. The offsets run from one at which both stores join until two at which a store takes a second request.
  task automatic case_select_every_buffer(int slice);
    bit [39:0] waiting [$];
    longint requests;
    int first;
    int offset;
    int after;
    int tries;
    step($sformatf("model D: stores meet the select of their line's write in every line buffer of slice %0d", slice));
    first = -2;
    for (int taken = 0; taken <= LB_ENTRIES - 3; taken++) begin
      offset = first;
      after = 0;
      tries = 0;
      while (after < 2 && tries < 16) begin
        select_meets_store(slice, offset, requests);
        tries++;
        if (requests > 1 && after == 0 && offset == first) begin
          first = first - 4;
          offset = first;
          continue;
        end
        if (requests > 1) begin
          after++;
        end
        offset++;
      end
      if (after < 2) begin
        sdu_tb_log::error($sformatf("line in buffer %0d: no store met the select of its write in %0d offsets", taken, tries));
      end
      first = offset - 3;
      waiting.push_back(fresh_line(slice));
      l2.hold(waiting[taken]);
      store(waiting[taken], random.below(8), random_mask(), 0);
    end
    foreach (waiting[i]) begin
      l2.release_line(waiting[i]);
    end
    wait_idle();
  endtask

  // every way of a set owned by an unreleased epoch when the released epoch needs one
  task automatic case_full_set();
    bit [39:0] held;
    bit [39:0] line;
    bit [39:0] ways [4];
    longint probes;
    longint start;
    step("model G: all ways of a set owned by an unreleased epoch");
    held = fresh_line(0);
    line = line_address(3, 50, 32'h0000_9000);
    l2.hold(held);
    l2.hold(line);
    store(held, 0, 8'hff, 0);
    store(line, 0, 8'hff, 0);
    for (int i = 0; i < 4; i++) begin
      ways[i] = line_address(3, 50, 32'h0000_9001 + i);
      store(ways[i], 0, 8'hff, i == 0);
    end
    start = cycle;
    while (!(directory.core_owns(ways[0]) && directory.core_owns(ways[1]) && directory.core_owns(ways[2])
             && directory.core_owns(ways[3]))) begin
      tick(start, 2000, "ownership of the four ways");
    end
    probes = l2.probes_total;
    l2.release_line(line);
    start = cycle;
    while (reference.pending_count(line) != 0) begin
      tick(start, 2000, "the write of the released epoch's line");
    end
    if (l2.probes_total == probes) begin
      sdu_tb_log::error("a full set gave a way without a probe");
    end
    l2.release_line(held);
    wait_idle();
  endtask

  task automatic test_model();
    watchdog = 80000;
    power_on();
    quiet_models();
    l2.latency_min = 3;
    l2.latency_max = 6;
    start_poll();
    for (int empties = 1; empties <= 3; empties++) begin
      case_empty_epochs(empties);
    end
    for (int lane = 0; lane < probe_lanes; lane++) begin
      for (int delay = 0; delay < 6; delay++) begin
        case_stale_hold(delay, lane);
      end
      case_resend_before_response(lane);
    end
    for (int offset = 0; offset <= 12; offset++) begin
      case_join_at_select(offset);
    end
    case_select_every_buffer(0);
    case_full_set();
    finish_run();
  endtask

  // l2 request order with one request credit per lane

  // Epochs of new lines are committed at full rate. A store reaches the
  // tracker's entries well within ORDER_SETTLE_CYCLES of its commit, so from then
  // on every request is waiting, and a request may leave only when no request of
  // an older epoch is still waiting.
  localparam int ORDER_SETTLE_CYCLES = 32;

  task automatic l2_order_round(input bit check_order, input int counts [$], input bit close_last,
                                input bit hold_oldest, output longint release_wait);
    bit [39:0] lines [$];
    int epochs [$];
    longint fences_before;
    longint fence_cycle;
    longint commit_end;
    longint settled;
    longint completed;
    longint start;
    longint sent;
    int late;
    int violations;
    string first;
    wait_idle();
    fences_before = core.fences;
    for (int epoch = 0; epoch < counts.size(); epoch++) begin
      for (int i = 0; i < counts[epoch]; i++) begin
        lines.push_back(fresh_line(i % 4));
        epochs.push_back(epoch);
        if (hold_oldest && lines.size() == 1) begin
          l2.hold(lines[0]);
        end
        store(lines[lines.size() - 1], i % 8, 8'hff, epoch != 0 && i == 0);
      end
    end
    if (close_last) begin
      fence_only();
    end

    // fence of the second epoch, end of the commits, last ack of the first epoch
    fence_cycle = -1;
    commit_end = -1;
    start = cycle;
    forever begin
      completed = 0;
      for (int i = 0; i < counts[0]; i++) begin
        if (!l2.last_ack_cycle.exists(lines[i])) begin
          completed = -1;
          break;
        end
        if (l2.last_ack_cycle[lines[i]] > completed) begin
          completed = l2.last_ack_cycle[lines[i]];
        end
      end
      if (completed >= 0 && commit_end >= 0) begin
        break;
      end
      // a held acknowledgment keeps the first epoch the oldest until every other request has left
      if (hold_oldest && l2.hold_until[lines[0]] > cycle) begin
        sent = 0;
        foreach (lines[i]) begin
          sent += (i != 0 && l2.request_cycle.exists(lines[i])) ? 1 : 0;
        end
        if (sent == lines.size() - 1) begin
          l2.release_line(lines[0], cycle);
        end
      end
      tick(start, 3000, "the acknowledgments of the oldest epoch");
      if (fence_cycle < 0 && core.fences > fences_before) begin
        fence_cycle = cycle;
      end
      if (commit_end < 0 && core.queue.size() == 0) begin
        commit_end = cycle;
      end
    end
    release_wait = completed - fence_cycle;
    sdu_tb_log::note($sformatf("fence at cycle %0d, oldest epoch acknowledged at %0d: %0d cycles",
                               fence_cycle, completed, release_wait));
    wait_idle();

    // every request that left after the settling time, against each older epoch
    if (check_order) begin
      settled = commit_end + ORDER_SETTLE_CYCLES;
      violations = 0;
      foreach (lines[j]) begin
        sent = l2.request_cycle[lines[j]];
        if (sent < settled) begin
          continue;
        end
        late = 0;
        foreach (lines[i]) begin
          if (epochs[i] < epochs[j] && l2.request_cycle[lines[i]] > sent) begin
            late++;
          end
        end
        if (late != 0) begin
          if (violations == 0) begin
            first = $sformatf("%s of epoch +%0d at cycle %0d, with %0d requests of older epochs still waiting",
                              sdu_tb_reference::line_text(lines[j]), epochs[j], sent, late);
          end
          violations++;
        end
      end
      if (violations != 0) begin
        sdu_tb_log::error($sformatf("%0d requests left ahead of an older epoch's, the first %s", violations, first));
      end
    end
  endtask

  // the entry numbers of a bank's requests in order, as text
  function automatic string entry_list(int entries [$]);
    string text;
    text = "";
    foreach (entries[i]) begin
      if (i != 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", entries[i])};
    end
    return text;
  endfunction

  // Each pending-line bank offers the waiting requests of the oldest epoch in rotating order, from the entry
  // above the one that it sent last (specification, pending-line entries). While the L2 returns no request
  // credit, new lines wait in the tracker, and one credit a cycle then lets them out. In a first round entry 9
  // of each bank holds a line whose ack the L2 keeps back, so each bank's last request is below it. In the
  // second round all 40 entries wait, and each bank must start above that request.
  task automatic case_bank_rotation();
    bit [39:0] lines [$];
    bit [39:0] kept [$];
    int last [4];
    int above [$];
    int rest [$];
    int expected [$];
    int spent;
    longint start;
    step("each pending-line bank sends the waiting requests of one epoch in rotating order");
    wait_idle();
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      lines.push_back(fresh_line(i % 4));
      l2.hold(lines[i]);
      store(lines[i], 0, 8'hff, 0);
    end
    start = cycle;
    foreach (lines[i]) begin
      while (l2.find_request(lines[i]) < 0) begin
        tick(start, 2000, "a request in every pending-line entry");
      end
    end
    foreach (lines[i]) begin
      if (l2.request_entry[lines[i]] % 10 == 9) begin
        kept.push_back(lines[i]);
      end else begin
        l2.release_line(lines[i]);
      end
    end
    if (kept.size() != 4) begin
      sdu_tb_log::error($sformatf("40 requests took entry 9 of %0d pending-line banks, expected 4", kept.size()));
    end
    start = cycle;
    while (reference.pending_total != kept.size()) begin
      tick(start, 2000, "the writes of the lines outside entry 9");
    end

    // the unit spends its request credits and gets none back
    l2.credit_gate = '{0, 0};
    spent = l2.unit_credits[0] + l2.unit_credits[1];
    lines.delete();
    for (int i = 0; i < spent; i++) begin
      lines.push_back(fresh_line(i % 4));
      store(lines[i], 0, 8'hff, 0);
    end
    start = cycle;
    while (l2.unit_credits[0] + l2.unit_credits[1] != 0 || reference.pending_total != kept.size()) begin
      tick(start, 2000, "the lines that spend the request credits");
    end

    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        foreach (kept[i]) begin
          l2.release_line(kept[i]);
        end
        start = cycle;
        while (reference.pending_total != 0) begin
          tick(start, 2000, "the writes of the lines in entry 9");
        end
        wait_cycles(10);
      end
      for (int bank = 0; bank < 4; bank++) begin
        l2.bank_log[bank].delete();
      end
      l2.bank_logging = 1;
      lines.delete();
      for (int i = 0; i < PENDING_ENTRIES - (round == 0 ? 4 : 0); i++) begin
        lines.push_back(fresh_line(i % 4));
        store(lines[i], 0, 8'hff, 0);
      end
      wait_sent();
      wait_cycles(2 * ORDER_SETTLE_CYCLES);
      l2.credit_gate[0] = lines.size();
      start = cycle;
      foreach (lines[i]) begin
        while (!l2.request_entry.exists(lines[i])) begin
          tick(start, 2000, "the requests of the waiting lines");
        end
      end
      l2.bank_logging = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (round == 0) begin
          if (l2.bank_log[bank].size() == 0) begin
            sdu_tb_log::error($sformatf("pending-line bank %0d sent no request in the first round", bank));
            last[bank] = 9;
          end else begin
            last[bank] = l2.bank_log[bank][$];
          end
          continue;
        end
        above.delete();
        rest.delete();
        for (int index = 0; index < 10; index++) begin
          foreach (l2.bank_log[bank][i]) begin
            if (l2.bank_log[bank][i] == index) begin
              if (index > last[bank]) begin
                above.push_back(index);
              end else begin
                rest.push_back(index);
              end
            end
          end
        end
        expected = {above, rest};
        if (above.size() == 0 || rest.size() == 0) begin
          sdu_tb_log::error($sformatf("pending-line bank %0d: the second round has no waiting entry on both sides of entry %0d, its last request",
                                      bank, last[bank]));
        end else if (entry_list(l2.bank_log[bank]) != entry_list(expected)) begin
          sdu_tb_log::error($sformatf("pending-line bank %0d sent its waiting entries in the order %s after entry %0d, expected %s",
                                      bank, entry_list(l2.bank_log[bank]), last[bank], entry_list(expected)));
        end else begin
          sdu_tb_log::note($sformatf("pending-line bank %0d sent entries %s after entry %0d", bank,
                                     entry_list(l2.bank_log[bank]), last[bank]));
        end
      end
      start = cycle;
      while (reference.pending_total != (round == 0 ? kept.size() : 0)) begin
        tick(start, 2000, "the writes of the round's lines");
      end
    end
    l2.credit_gate = '{-1, -1};
    wait_idle();
  endtask

  task automatic test_l2_order();
    longint low_wait;
    longint wrap_wait;
    longint ample_wait;
    watchdog = 30000;
    quiet_models();
    l2.initial_credits[0] = 1;
    l2.initial_credits[1] = 1;
    power_on();
    l2.credit_on_ack = 1;
    step("L2 order: three epochs of new lines, one request credit per lane, credits back with the acks");
    l2_order_round(1, '{12, 10, 10}, 1, 0, low_wait);

    // Eight epochs in flight from epoch 3, whose first line's acknowledgment the L2 holds until
    // every other request has left: epoch 3 stays the oldest, and the youngest epochs, 1 and 2,
    // have the most requests, so an order that misjudges the age of wrapped epoch numbers
    // sends them first. The round leaves its last epoch open, and the next round takes the
    // same traffic from it, epoch 2, so that the oldest epoch's index is 3 and then 2.
    for (int round = 0; round < 2; round++) begin
      step($sformatf("L2 order: eight epochs of new lines from epoch %0d, the oldest held, one request credit per lane",
                     core.unit_epoch()));
      l2_order_round(1, '{2, 2, 2, 2, 2, 2, 8, 8}, 0, 1, wrap_wait);
    end
    l2.credit_on_ack = 0;
    l2.extra_credit[0] = 14;
    l2.extra_credit[1] = 14;
    wait_cycles(40);
    step("L2 order: the three epochs again with fifteen request credits per lane");
    l2_order_round(0, '{12, 10, 10}, 1, 0, ample_wait);
    sdu_tb_log::note($sformatf("release wait %0d cycles with one credit per lane, %0d with fifteen",
                               low_wait, ample_wait));
    $display("FIGURE low_credit_release_delay_cycles %0d", low_wait - ample_wait);
    case_bank_rotation();
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "new_line": test_new_line();
      "latency": test_latency();
      "random": test_random();
      "limits": test_limits();
      "errors": test_errors();
      "resets": test_resets();
      "hazards": test_hazards();
      "model": test_model();
      "l2_order": test_l2_order();
      "full_l1d": test_full_l1d();
      default: begin
        $display("ERROR: unknown test %s", test_name);
        finish_fail();
      end
    endcase
  endtask

endmodule
