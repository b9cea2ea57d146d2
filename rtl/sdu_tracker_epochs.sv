module sdu_tracker_epochs
  import sdu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // count changes of this cycle
  input  logic [SLICES-1:0]                  accept,
  input  logic [SLICES-1:0][EPOCH_WIDTH-1:0] accept_epoch,
  input  logic [PROBE_LANES-1:0][EPOCHS-1:0] revoke_epoch,
  input  logic [1:0]                         ack_count,
  input  logic [1:0][EPOCH_WIDTH-1:0]        ack_epoch,

  // close tokens and drained reports of this cycle
  input  logic [SLICES-1:0][EPOCHS-1:0]      close,
  input  logic [SLICES-1:0][EPOCHS-1:0]      drained,

  output logic [EPOCHS-1:0]                  released,
  output logic [EPOCHS-1:0]                  retired,
  output logic [EPOCHS-1:0]                  oldest
);

  localparam int COUNT_WIDTH = PENDING_INDEX_WIDTH;

  logic [EPOCHS-1:0][COUNT_WIDTH-1:0] count_q;
  logic [EPOCHS-1:0]                release_next_q;
  logic [EPOCHS-1:0]                oldest_q;
  logic [SLICES-1:0][EPOCHS-1:0]    token_q;
  logic [SLICES-1:0][EPOCHS-1:0]    drained_q;

  logic [EPOCHS-1:0] zero_next;
  logic [EPOCHS-1:0] tokens_all;
  logic [EPOCHS-1:0] drained_all;
  logic [EPOCHS-1:0] release_set;
  logic [EPOCHS-1:0] retire;
  logic [SLICES-1:0][EPOCHS-1:0] token_held;
  logic [SLICES-1:0][EPOCHS-1:0] token_d;
  logic [SLICES-1:0][EPOCHS-1:0] drained_d;

  // per-epoch increments and decrements
  logic [EPOCHS-1:0][2:0] increase;
  logic [EPOCHS-1:0][1:0] decrease;

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      increase[epoch] = 3'(revoke_epoch[0][epoch]) + 3'(revoke_epoch[1][epoch]);
      decrease[epoch] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        increase[epoch] += 3'(accept[slice] && accept_epoch[slice] == EPOCH_WIDTH'(epoch));
      end
      for (int lane = 0; lane < 2; lane++) begin
        decrease[epoch] += 2'(ack_count[lane] && ack_epoch[lane] == EPOCH_WIDTH'(epoch));
      end
    end
  end

  // zero detect of the next count without waiting for the adder
  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      zero_next[epoch] = (count_q[epoch] == COUNT_WIDTH'(0) && increase[epoch] == 3'd0 && decrease[epoch] == 2'd0)
                       || (count_q[epoch] == COUNT_WIDTH'(1) && increase[epoch] == 3'd0 && decrease[epoch] == 2'd1)
                       || (count_q[epoch] == COUNT_WIDTH'(0) && increase[epoch] == 3'd1 && decrease[epoch] == 2'd1)
                       || (count_q[epoch] == COUNT_WIDTH'(2) && increase[epoch] == 3'd0 && decrease[epoch] == 2'd2)
                       || (count_q[epoch] == COUNT_WIDTH'(1) && increase[epoch] == 3'd1 && decrease[epoch] == 2'd2)
                       || (count_q[epoch] == COUNT_WIDTH'(0) && increase[epoch] == 3'd2 && decrease[epoch] == 2'd2);
    end
  end

  // release of the epoch after the newest released one
  assign token_held = token_q | close;

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      tokens_all[epoch] = 1'b1;
      drained_all[epoch] = 1'b1;
      for (int slice = 0; slice < SLICES; slice++) begin
        tokens_all[epoch] &= token_held[slice][epoch];
        drained_all[epoch] &= drained_q[slice][epoch] | drained[slice][epoch];
      end
    end
  end

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      release_set[epoch] = release_next_q[epoch]
                           && tokens_all[(epoch + EPOCHS - 1) % EPOCHS]
                           && zero_next[(epoch + EPOCHS - 1) % EPOCHS];
    end
  end

  // retirement of the oldest epoch
  // the release of its successor implies that all its close tokens are held
  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      retire[epoch] = oldest_q[epoch] && released[epoch]
                      && released[(epoch + 1) % EPOCHS] && drained_all[epoch];
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      token_d[slice] = token_held[slice] & ~retire;
      drained_d[slice] = (drained_q[slice] | drained[slice]) & ~retire;
    end
  end

  assign oldest = oldest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      released <= EPOCHS'(1);
      release_next_q <= EPOCHS'(2);
      oldest_q <= EPOCHS'(1);
      token_q <= '0;
      drained_q <= '0;
      retired <= '0;
    end else begin
      for (int epoch = 0; epoch < EPOCHS; epoch++) begin
        count_q[epoch] <= count_q[epoch] + COUNT_WIDTH'(increase[epoch]) - COUNT_WIDTH'(decrease[epoch]);
      end
      released <= (released & ~retire) | release_set;
      if (|release_set) begin
        release_next_q <= {release_next_q[EPOCHS-2:0], release_next_q[EPOCHS-1]};
      end
      if (|retire) begin
        oldest_q <= {oldest_q[EPOCHS-2:0], oldest_q[EPOCHS-1]};
      end
      token_q <= token_d;
      drained_q <= drained_d;
      retired <= retire;
    end
  end

  // a released epoch is never released again, and a count never goes below zero
  assert property (@(posedge clk) disable iff (!rst_n) (release_set & released) == '0);
  for (genvar epoch = 0; epoch < EPOCHS; epoch++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     {3'b0, count_q[epoch]} + 9'(increase[epoch]) >= 9'(decrease[epoch]));
  end

endmodule
