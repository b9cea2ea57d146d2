module sdu_tracker
  import sdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // requests and close tokens, slice k in field k
  input  logic [3:0]   req_valid,
  input  logic [31:0]  req_close,
  input  logic [11:0]  req_epoch,
  input  logic [19:0]  req_buffer,
  input  logic [159:0] req_line,
  output logic [3:0]   req_credit,

  // ownership and release to the slices
  output logic [7:0]   grant_valid,
  output logic [39:0]  grant_buffer,
  output logic [15:0]  grant_way,
  output logic [127:0] revoke_mask,
  output logic [127:0] hold_mask,
  output logic [7:0]   released,

  // completion from the slices
  input  logic [3:0]   done_valid,
  input  logic [19:0]  done_buffer,
  input  logic [31:0]  drained,

  // epoch retirement, limit and status to the top
  output logic [7:0]   retired,
  input  logic [5:0]   lim_pending,
  output logic         stall_pending,
  output logic [2:0]   error,

  // L2 port
  output logic [1:0]   l2_req_valid,
  output logic [17:0]  l2_req_id,
  output logic [79:0]  l2_req_line,
  input  logic [1:0]   l2_req_credit,
  input  logic [1:0]   l2_ack_valid,
  input  logic [17:0]  l2_ack_id,
  input  logic [3:0]   l2_ack_way,
  input  logic [1:0]   l2_prb_valid,
  input  logic [79:0]  l2_prb_line,
  output logic [1:0]   l2_prb_credit,
  output logic [1:0]   l2_prs_valid,
  output logic         l2_sdu_ready,
  input  logic         l2_agent_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         scan_in,
  output logic         scan_out
);

  logic reset_n;

  // partition reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end


  localparam int BANKS = 4;
  localparam int BANK_ENTRIES = PENDING_ENTRIES / BANKS;
  localparam int BANK_INDEX_WIDTH = $clog2(BANK_ENTRIES);
  localparam int BANK_COUNT_WIDTH = $clog2(BANK_ENTRIES + 1);

  // input registers
  logic [SLICES-1:0]                        done_valid_q;
  logic [SLICES-1:0][LB_INDEX_WIDTH-1:0]    done_buffer_q;
  logic [SLICES-1:0][EPOCHS-1:0]            drained_q;
  logic [5:0]                               limit_q;
  logic [1:0]                               ack_valid_q;
  logic [1:0][L2_ID_WIDTH-1:0]              ack_id_q;
  logic [1:0][1:0]                          ack_way_q;
  logic [PROBE_LANES-1:0]                   probe_valid_q;
  logic [PROBE_LANES-1:0][LINE_WIDTH-1:0]   probe_line_q;
  logic                                     agent_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid_q <= '0;
      drained_q <= '0;
      ack_valid_q <= '0;
      probe_valid_q <= '0;
      agent_ready_q <= 1'b0;
    end else begin
      done_valid_q <= done_valid;
      drained_q <= drained;
      ack_valid_q <= l2_ack_valid;
      probe_valid_q <= l2_prb_valid;
      agent_ready_q <= l2_agent_ready;
    end
  end

  always_ff @(posedge clk) begin
    done_buffer_q <= done_buffer;
    limit_q <= lim_pending;
    ack_id_q <= l2_ack_id;
    ack_way_q <= l2_ack_way;
    probe_line_q <= l2_prb_line;
  end

  // request ports
  logic [SLICES-1:0]                        head_request;
  logic [SLICES-1:0][EPOCHS-1:0]            head_close;
  logic [SLICES-1:0][EPOCH_WIDTH-1:0]       head_epoch;
  logic [SLICES-1:0][LB_INDEX_WIDTH-1:0]    head_buffer;
  logic [SLICES-1:0][LINE_WIDTH-1:0]        head_line;
  logic [SLICES-1:0]                        occupied;
  logic [SLICES-1:0]                        accept;

  for (genvar port = 0; port < SLICES; port++) begin : g_port
    sdu_tracker_port u_port (
      .clk(clk),
      .rst_n(reset_n),
      .scan_mode(scan_mode),
      .req_valid(req_valid[port]),
      .req_close(req_close[EPOCHS*port +: EPOCHS]),
      .req_epoch(req_epoch[EPOCH_WIDTH*port +: EPOCH_WIDTH]),
      .req_buffer(req_buffer[LB_INDEX_WIDTH*port +: LB_INDEX_WIDTH]),
      .req_line(req_line[LINE_WIDTH*port +: LINE_WIDTH]),
      .req_credit(req_credit[port]),
      .head_request(head_request[port]),
      .head_close(head_close[port]),
      .head_epoch(head_epoch[port]),
      .head_buffer(head_buffer[port]),
      .head_line(head_line[port]),
      .accept(accept[port]),
      .occupied(occupied[port])
    );
  end

  // acceptance and bank offers
  logic [EPOCHS-1:0]                        released_mask;
  logic [EPOCHS-1:0]                        oldest_mask;
  logic [BANKS-1:0]                         candidate_valid;
  logic [BANKS-1:0]                         free_any;
  logic [BANKS-1:0][BANK_COUNT_WIDTH-1:0]   bank_unreleased;
  logic [BANKS-1:0][SLICES-1:0]             bank_done_found;
  logic [SLICES-1:0]                        freed;
  logic [BANKS-1:0]                         bank_write;
  logic [BANKS-1:0]                         bank_expected;
  logic [BANKS-1:0][SLICES-1:0]             bank_port;

  always_comb begin
    freed = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      freed |= bank_done_found[bank];
    end
  end

  sdu_tracker_allocate #(
    .BANKS(BANKS),
    .BANK_ENTRIES(BANK_ENTRIES)
  ) u_allocate (
    .clk(clk),
    .rst_n(reset_n),
    .released(released_mask),
    .limit(limit_q),
    .head_request(head_request),
    .head_epoch(head_epoch),
    .occupied(occupied),
    .accept(accept),
    .stall(stall_pending),
    .candidate_valid(candidate_valid),
    .free_any(free_any),
    .bank_unreleased(bank_unreleased),
    .freed(freed),
    .bank_write(bank_write),
    .bank_expected(bank_expected),
    .bank_port(bank_port)
  );

  // write buses, one port per bank
  logic [BANKS-1:0][EPOCH_WIDTH-1:0]        write_epoch;
  logic [BANKS-1:0][LB_INDEX_WIDTH-1:0]     write_buffer;
  logic [BANKS-1:0][LINE_WIDTH-1:0]         write_line;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_epoch[bank] = '0;
      write_buffer[bank] = '0;
      write_line[bank] = '0;
      for (int port = 0; port < SLICES; port++) begin
        write_epoch[bank] |= bank_port[bank][port] ? head_epoch[port] : '0;
        write_buffer[bank] |= bank_port[bank][port] ? head_buffer[port] : '0;
        write_line[bank] |= bank_port[bank][port] ? head_line[port] : '0;
      end
    end
  end

  // acknowledgment decode
  logic [1:0][PENDING_ENTRIES-1:0]          ack_select;
  logic [1:0][PENDING_INDEX_WIDTH-1:0]      ack_entry;
  logic [1:0][EPOCH_WIDTH-1:0]              ack_epoch;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ack_entry[lane] = ack_id_q[lane][PENDING_INDEX_WIDTH-1:0];
      ack_epoch[lane] = ack_id_q[lane][L2_ID_WIDTH-1:PENDING_INDEX_WIDTH];
      for (int entry = 0; entry < PENDING_ENTRIES; entry++) begin
        ack_select[lane][entry] = ack_valid_q[lane] && ack_entry[lane] == PENDING_INDEX_WIDTH'(entry);
      end
    end
  end

  // pending-line banks
  logic [BANKS-1:0]                         send_ready;
  logic [BANKS-1:0]                         send_ordered;
  logic [BANKS-1:0]                         wait_valid;
  logic [BANKS-1:0][EPOCH_WIDTH-1:0]        wait_epoch;
  logic [BANKS-1:0]                         send_confirm;
  logic [BANKS-1:0][BANK_INDEX_WIDTH-1:0]   send_index;
  logic [BANKS-1:0][EPOCH_WIDTH-1:0]        send_epoch;
  logic [BANKS-1:0][LINE_WIDTH-1:0]         send_line;
  logic [BANKS-1:0]                         send_taken;
  logic [1:0]                               ack_accept;
  logic [BANKS-1:0][1:0]                    bank_waiting;
  logic [BANKS-1:0][1:0][EPOCH_WIDTH-1:0]   bank_epoch;
  logic [BANKS-1:0][1:0][1:0]               bank_slice;
  logic [BANKS-1:0][1:0][LB_INDEX_WIDTH-1:0] bank_buffer;
  logic [BANKS-1:0][1:0]                    bank_conflict;
  logic [PROBE_LANES-1:0]                   probe_apply;
  logic [PROBE_LANES-1:0][LINE_WIDTH-1:0]   probe_line;
  logic [BANKS-1:0][PROBE_LANES-1:0][EPOCHS-1:0]     bank_revoke_epoch;
  logic [BANKS-1:0][PROBE_LANES-1:0][LB_ENTRIES-1:0] bank_revoke;
  logic [BANKS-1:0][PROBE_LANES-1:0][LB_ENTRIES-1:0] bank_hold;
  logic [BANKS-1:0][PROBE_LANES-1:0]                 bank_holding;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sdu_tracker_bank #(
      .ENTRIES(BANK_ENTRIES)
    ) u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .scan_mode(scan_mode),
      .released(released_mask),
      .oldest(oldest_mask),
      .write_enable(bank_write[bank]),
      .write_epoch(write_epoch[bank]),
      .write_buffer(write_buffer[bank]),
      .write_line(write_line[bank]),
      .candidate_valid(candidate_valid[bank]),
      .free_any(free_any[bank]),
      .write_expected(bank_expected[bank]),
      .send_ready(send_ready[bank]),
      .send_ordered(send_ordered[bank]),
      .wait_valid(wait_valid[bank]),
      .wait_epoch(wait_epoch[bank]),
      .send_confirm(send_confirm[bank]),
      .send_index(send_index[bank]),
      .send_epoch(send_epoch[bank]),
      .send_line(send_line[bank]),
      .send_taken(send_taken[bank]),
      .ack_select({ack_select[1][bank*BANK_ENTRIES +: BANK_ENTRIES], ack_select[0][bank*BANK_ENTRIES +: BANK_ENTRIES]}),
      .ack_accept(ack_accept),
      .lookup_waiting(bank_waiting[bank]),
      .lookup_epoch(bank_epoch[bank]),
      .lookup_slice(bank_slice[bank]),
      .lookup_buffer(bank_buffer[bank]),
      .lookup_conflict(bank_conflict[bank]),
      .probe_valid(probe_apply),
      .probe_line(probe_line),
      .revoke_epoch(bank_revoke_epoch[bank]),
      .revoke_buffers(bank_revoke[bank]),
      .hold_buffers(bank_hold[bank]),
      .holding(bank_holding[bank]),
      .done_valid(done_valid_q),
      .done_buffer(done_buffer_q),
      .done_found(bank_done_found[bank]),
      .unreleased(bank_unreleased[bank])
    );
  end

  // acknowledgment check, lane 0 first
  logic [1:0]                               lookup_waiting;
  logic [1:0][EPOCH_WIDTH-1:0]              lookup_epoch;
  logic [1:0][1:0]                          lookup_slice;
  logic [1:0][LB_INDEX_WIDTH-1:0]           lookup_buffer;
  logic [1:0]                               lookup_conflict;
  logic [1:0]                               ack_count;
  logic                                     ack_unexpected;

  always_comb begin
    lookup_waiting = '0;
    lookup_epoch = '0;
    lookup_slice = '0;
    lookup_buffer = '0;
    lookup_conflict = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lookup_waiting |= bank_waiting[bank];
      lookup_epoch |= bank_epoch[bank];
      lookup_slice |= bank_slice[bank];
      lookup_buffer |= bank_buffer[bank];
      lookup_conflict |= bank_conflict[bank];
    end
  end

  assign ack_accept[0] = lookup_waiting[0] && lookup_epoch[0] == ack_epoch[0];
  assign ack_accept[1] = lookup_waiting[1] && lookup_epoch[1] == ack_epoch[1]
                         && !(ack_accept[0] && ack_entry[0] == ack_entry[1]);

  // an acknowledgment that meets a probe on an unreleased entry is not counted
  assign ack_count = ack_accept & ~lookup_conflict;
  assign ack_unexpected = |(ack_valid_q & ~ack_accept);

  // epoch counts, release and retirement
  logic [PROBE_LANES-1:0][EPOCHS-1:0]       revoke_epoch;

  always_comb begin
    revoke_epoch = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      revoke_epoch |= bank_revoke_epoch[bank];
    end
  end

  sdu_tracker_epochs u_epochs (
    .clk(clk),
    .rst_n(reset_n),
    .accept(accept),
    .accept_epoch(head_epoch),
    .revoke_epoch(revoke_epoch),
    .ack_count(ack_count),
    .ack_epoch(ack_epoch),
    .close(head_close),
    .drained(drained_q),
    .released(released_mask),
    .retired(retired),
    .oldest(oldest_mask)
  );

  assign released = released_mask;

  // l2 request lanes
  logic agent_seen_q;
  logic credit_overflow;

  sdu_tracker_send #(
    .BANKS(BANKS),
    .BANK_ENTRIES(BANK_ENTRIES)
  ) u_send (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .agent_seen(agent_seen_q),
    .oldest(oldest_mask),
    .bank_ready(send_ready),
    .bank_ordered(send_ordered),
    .bank_wait_valid(wait_valid),
    .bank_wait_epoch(wait_epoch),
    .bank_confirm(send_confirm),
    .bank_index(send_index),
    .bank_epoch(send_epoch),
    .bank_line(send_line),
    .bank_taken(send_taken),
    .l2_req_valid(l2_req_valid),
    .l2_req_id(l2_req_id),
    .l2_req_line(l2_req_line),
    .l2_req_credit(l2_req_credit),
    .credit_overflow(credit_overflow)
  );

  // probe lanes: credits, waiting probes and responses
  localparam int PROBE_QUEUE = PROBE_CREDITS - 1;
  localparam int PROBE_COUNT_WIDTH = $clog2(PROBE_CREDITS + 1);

  logic first_credit;
  logic [PROBE_LANES-1:0] probe_error;
  logic [PROBE_LANES-1:0] probe_respond;
  logic [PROBE_LANES-1:0] probe_holding;

  assign first_credit = agent_ready_q && !agent_seen_q;

  always_comb begin
    probe_holding = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_holding |= bank_holding[bank];
    end
  end

  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_probe
    logic [PROBE_COUNT_WIDTH-1:0]       open_q;
    logic [PROBE_COUNT_WIDTH-1:0]       owed_q;
    logic                               busy_q;
    logic [$clog2(PROBE_QUEUE+1)-1:0]   count_q;
    logic [PROBE_QUEUE-1:0][LINE_WIDTH-1:0] queue_q;
    logic                               arrived;
    logic                               waiting;
    logic                               push;
    logic                               pop;
    logic                               credit;

    assign arrived = probe_valid_q[lane] && open_q != '0;
    assign probe_error[lane] = probe_valid_q[lane] && open_q == '0;
    assign waiting = count_q != '0;

    // a probe waits while an earlier one of its lane is held or waits
    assign probe_apply[lane] = !busy_q && (waiting || arrived);
    assign probe_line[lane] = waiting ? queue_q[0] : probe_line_q[lane];
    assign pop = !busy_q && waiting;
    assign push = arrived && (busy_q || waiting);

    assign probe_respond[lane] = (probe_apply[lane] || busy_q) && !probe_holding[lane];

    // Initial credits go out one per cycle, and a response's credit that meets one of them
    // is owed until the next free cycle.
    assign credit = first_credit || probe_respond[lane] || owed_q != '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        open_q <= '0;
        owed_q <= '0;
        busy_q <= 1'b0;
        count_q <= '0;
        l2_prb_credit[lane] <= 1'b0;
        l2_prs_valid[lane] <= 1'b0;
      end else begin
        open_q <= open_q - PROBE_COUNT_WIDTH'(arrived) + PROBE_COUNT_WIDTH'(l2_prb_credit[lane]);
        if (first_credit) begin
          owed_q <= PROBE_COUNT_WIDTH'(PROBE_CREDITS - 1) + PROBE_COUNT_WIDTH'(probe_respond[lane]);
        end else if (owed_q != '0) begin
          owed_q <= owed_q - PROBE_COUNT_WIDTH'(1) + PROBE_COUNT_WIDTH'(probe_respond[lane]);
        end
        busy_q <= probe_holding[lane];
        count_q <= count_q + $bits(count_q)'(push) - $bits(count_q)'(pop);
        l2_prb_credit[lane] <= credit;
        l2_prs_valid[lane] <= probe_respond[lane];
      end
    end

    // waiting probes, oldest first
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < PROBE_QUEUE; slot++) begin
        if (push && slot == int'(count_q) - int'(pop)) begin
          queue_q[slot] <= probe_line_q[lane];
        end else if (pop && slot < PROBE_QUEUE - 1) begin
          queue_q[slot] <= queue_q[slot + 1];
        end
      end
    end

    assert property (@(posedge clk) disable iff (!reset_n) !(push && !pop && count_q == $bits(count_q)'(PROBE_QUEUE)));
    assert property (@(posedge clk) disable iff (!reset_n) open_q <= PROBE_COUNT_WIDTH'(PROBE_CREDITS));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      agent_seen_q <= 1'b0;
      l2_sdu_ready <= 1'b0;
    end else begin
      agent_seen_q <= agent_seen_q | agent_ready_q;
      l2_sdu_ready <= 1'b1;
    end
  end

  // slice outputs, each lane's masks to the slice of its line
  logic [PROBE_LANES-1:0][LB_ENTRIES-1:0] revoke_buffers;
  logic [PROBE_LANES-1:0][LB_ENTRIES-1:0] hold_buffers;
  logic [1:0]                             error_q;

  always_comb begin
    revoke_buffers = '0;
    hold_buffers = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      revoke_buffers |= bank_revoke[bank];
      hold_buffers |= bank_hold[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= '0;
      revoke_mask <= '0;
      hold_mask <= '0;
      error_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int lane = 0; lane < 2; lane++) begin
          grant_valid[2*slice + lane] <= ack_count[lane] && lookup_slice[lane] == 2'(slice);
        end
        revoke_mask[LB_ENTRIES*slice +: LB_ENTRIES] <= ((probe_line[0][1:0] == 2'(slice)) ? revoke_buffers[0] : '0)
                                                     | ((probe_line[1][1:0] == 2'(slice)) ? revoke_buffers[1] : '0);
        hold_mask[LB_ENTRIES*slice +: LB_ENTRIES] <= ((probe_line[0][1:0] == 2'(slice)) ? hold_buffers[0] : '0)
                                                   | ((probe_line[1][1:0] == 2'(slice)) ? hold_buffers[1] : '0);
      end
      error_q <= {|probe_error, ack_unexpected};
    end
  end

  // one buffer and way register per lane serves all four slices
  logic [1:0][LB_INDEX_WIDTH-1:0] grant_buffer_q;
  logic [1:0][1:0]                grant_way_q;

  always_ff @(posedge clk) begin
    grant_buffer_q <= lookup_buffer;
    grant_way_q <= ack_way_q;
  end

  assign grant_buffer = {SLICES{grant_buffer_q}};
  assign grant_way = {SLICES{grant_way_q}};


  assign error = {credit_overflow, error_q};

  // scan chains are stitched after synthesis
  assign scan_out = 1'b0;

  // one probe revokes at most one entry of an epoch, so each lane adds one to a count at most
  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_check_lane
    for (genvar epoch = 0; epoch < EPOCHS; epoch++) begin : g_check
      logic [BANKS-1:0] revoke_banks;
      for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_bit
        assign revoke_banks[bank] = bank_revoke_epoch[bank][lane][epoch];
      end
      assert property (@(posedge clk) disable iff (!reset_n) (revoke_banks & (revoke_banks - BANKS'(1))) == '0);
    end
  end

endmodule
