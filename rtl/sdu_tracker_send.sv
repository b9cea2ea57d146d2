module sdu_tracker_send
  import sdu_pkg::*;
#(
  parameter int BANKS = 4,
  parameter int BANK_ENTRIES = 10
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_mode,
  input  logic                                           agent_seen,
  input  logic [EPOCHS-1:0]                              oldest,

  // one candidate request per bank
  input  logic [BANKS-1:0]                               bank_ready,
  input  logic [BANKS-1:0]                               bank_ordered,
  input  logic [BANKS-1:0]                               bank_wait_valid,
  input  logic [BANKS-1:0][EPOCH_WIDTH-1:0]              bank_wait_epoch,
  input  logic [BANKS-1:0]                               bank_confirm,
  input  logic [BANKS-1:0][$clog2(BANK_ENTRIES)-1:0]     bank_index,
  input  logic [BANKS-1:0][EPOCH_WIDTH-1:0]              bank_epoch,
  input  logic [BANKS-1:0][LINE_WIDTH-1:0]               bank_line,
  output logic [BANKS-1:0]                               bank_taken,

  // l2 request lanes
  output logic [1:0]                                     l2_req_valid,
  output logic [2*L2_ID_WIDTH-1:0]                       l2_req_id,
  output logic [2*LINE_WIDTH-1:0]                        l2_req_line,
  input  logic [1:0]                                     l2_req_credit,
  output logic                                           credit_overflow
);

  localparam int CREDIT_MAX = 15;

  logic [1:0]         credit_in_q;
  logic [3:0]         credit_q [2];
  logic [BANKS-1:0]   start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= '0;
    end else begin
      credit_in_q <= l2_req_credit;
    end
  end

  // Banks are ranked by the age of their offer's epoch, counted from the oldest epoch in
  // flight, then in round-robin order from start_q. An offer without order ranks last.
  logic [EPOCH_WIDTH-1:0]             oldest_index;
  logic [BANKS-1:0][EPOCH_WIDTH:0]    rank;
  logic [BANKS-1:0][EPOCH_WIDTH-1:0]  age;
  logic [BANKS-1:0][BANKS-1:0]        ahead;
  logic [BANKS-1:0]                   is_oldest;

  always_comb begin
    oldest_index = '0;
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      oldest_index |= oldest[epoch] ? EPOCH_WIDTH'(epoch) : '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      age[bank] = bank_wait_epoch[bank] - oldest_index;
      rank[bank] = bank_ordered[bank] ? {1'b0, age[bank]} : {1'b1, EPOCH_WIDTH'(0)};
    end
  end

  function automatic int turn(input int bank, input logic [BANKS-1:0] start);
    int first_bank;
    first_bank = 0;
    for (int index = 0; index < BANKS; index++) begin
      first_bank = start[index] ? index : first_bank;
    end
    return (bank - first_bank + BANKS) % BANKS;
  endfunction

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      is_oldest[bank] = bank_ordered[bank];
      for (int other = 0; other < BANKS; other++) begin
        ahead[bank][other] = rank[bank] < rank[other]
                             || (rank[bank] == rank[other] && turn(bank, start_q) < turn(other, start_q));
        if (bank_wait_valid[other] && age[other] < age[bank]) begin
          is_oldest[bank] = 1'b0;
        end
      end
    end
  end

  // first and second ready banks in that order
  logic [BANKS-1:0] first;
  logic [BANKS-1:0] second;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      first[bank] = bank_ready[bank];
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank && bank_ready[other] && !ahead[bank][other]) begin
          first[bank] = 1'b0;
        end
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      second[bank] = bank_ready[bank] && !first[bank];
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank && bank_ready[other] && !first[other] && !ahead[bank][other]) begin
          second[bank] = 1'b0;
        end
      end
    end
  end

  // Lane assignment by credit. A lane's last credit is kept for the oldest waiting epoch,
  // so that younger epochs cannot hold up its release while credits are few.
  logic [1:0]       lane_open;
  logic [1:0]       lane_spare;
  logic             first_lane0;
  logic [BANKS-1:0] lane1_offer;
  logic [BANKS-1:0] lane_pick [2];
  logic [1:0]       lane_send;

  assign lane_open[0] = agent_seen && credit_q[0] != 4'd0;
  assign lane_open[1] = agent_seen && credit_q[1] != 4'd0;
  assign lane_spare[0] = credit_q[0] > 4'd1;
  assign lane_spare[1] = credit_q[1] > 4'd1;
  assign first_lane0 = lane_open[0] && (lane_spare[0] || |(first & is_oldest));
  assign lane1_offer = first_lane0 ? second : first;
  assign lane_pick[0] = first_lane0 ? first : '0;
  assign lane_pick[1] = (lane_open[1] && (lane_spare[1] || |(lane1_offer & is_oldest))) ? lane1_offer : '0;
  assign lane_send[0] = |(lane_pick[0] & bank_confirm);
  assign lane_send[1] = |(lane_pick[1] & bank_confirm);
  assign bank_taken = lane_pick[0] | lane_pick[1];

  // the next round starts after the last bank sent
  logic [BANKS-1:0] last;
  assign last = (|lane_pick[1]) ? lane_pick[1] : lane_pick[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= BANKS'(1);
    end else if (|last) begin
      start_q <= {last[BANKS-2:0], last[BANKS-1]};
    end
  end

  // lane output registers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                    lane_clk;
    logic [L2_ID_WIDTH-1:0]  id_d;
    logic [LINE_WIDTH-1:0]   line_d;
    logic [L2_ID_WIDTH-1:0]  id_q;
    logic [LINE_WIDTH-1:0]   line_q;

    always_comb begin
      id_d = '0;
      line_d = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        id_d |= lane_pick[lane][bank]
                ? {bank_epoch[bank], PENDING_INDEX_WIDTH'(bank * BANK_ENTRIES) + PENDING_INDEX_WIDTH'(bank_index[bank])}
                : '0;
        line_d |= lane_pick[lane][bank] ? bank_line[bank] : '0;
      end
    end

    sdu_clock_gate u_gate (
      .clk(clk),
      .enable(|lane_pick[lane]),
      .test_enable(scan_mode),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      id_q <= id_d;
      line_q <= line_d;
    end

    assign l2_req_id[lane*L2_ID_WIDTH +: L2_ID_WIDTH] = id_q;
    assign l2_req_line[lane*LINE_WIDTH +: LINE_WIDTH] = line_q;
  end

  // credits per lane
  logic [1:0] overflow;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      overflow[lane] = credit_in_q[lane] && credit_q[lane] == 4'(CREDIT_MAX) && !lane_send[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q[0] <= '0;
      credit_q[1] <= '0;
      l2_req_valid <= '0;
      credit_overflow <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        credit_q[lane] <= credit_q[lane] + 4'(credit_in_q[lane] && !overflow[lane]) - 4'(lane_send[lane]);
      end
      l2_req_valid <= lane_send;
      credit_overflow <= |overflow;
    end
  end

endmodule
