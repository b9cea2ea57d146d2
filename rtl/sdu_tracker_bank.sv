module sdu_tracker_bank
  import sdu_pkg::*;
#(
  parameter int ENTRIES = 10
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_mode,
  input  logic [EPOCHS-1:0]                    released,
  input  logic [EPOCHS-1:0]                    oldest,

  // allocation of the candidate entry
  input  logic                                 write_enable,
  input  logic [EPOCH_WIDTH-1:0]               write_epoch,
  input  logic [LB_INDEX_WIDTH-1:0]            write_buffer,
  input  logic [LINE_WIDTH-1:0]                write_line,
  output logic                                 candidate_valid,
  output logic                                 free_any,

  // request to the l2
  input  logic                                 write_expected,
  output logic                                 send_ready,
  output logic                                 send_ordered,
  output logic                                 wait_valid,
  output logic [EPOCH_WIDTH-1:0]               wait_epoch,
  output logic                                 send_confirm,
  output logic [$clog2(ENTRIES)-1:0]           send_index,
  output logic [EPOCH_WIDTH-1:0]               send_epoch,
  output logic [LINE_WIDTH-1:0]                send_line,
  input  logic                                 send_taken,

  // acknowledgment lookup and update
  input  logic [1:0][ENTRIES-1:0]              ack_select,
  input  logic [1:0]                           ack_accept,
  output logic [1:0]                           lookup_waiting,
  output logic [1:0][EPOCH_WIDTH-1:0]          lookup_epoch,
  output logic [1:0][1:0]                      lookup_slice,
  output logic [1:0][LB_INDEX_WIDTH-1:0]       lookup_buffer,
  output logic [1:0]                           lookup_conflict,

  // probes, one per lane
  input  logic [PROBE_LANES-1:0]                 probe_valid,
  input  logic [PROBE_LANES-1:0][LINE_WIDTH-1:0] probe_line,
  output logic [PROBE_LANES-1:0][EPOCHS-1:0]     revoke_epoch,
  output logic [PROBE_LANES-1:0][LB_ENTRIES-1:0] revoke_buffers,
  output logic [PROBE_LANES-1:0][LB_ENTRIES-1:0] hold_buffers,
  output logic [PROBE_LANES-1:0]                 holding,

  // completion
  input  logic [SLICES-1:0]                    done_valid,
  input  logic [SLICES-1:0][LB_INDEX_WIDTH-1:0] done_buffer,
  output logic [SLICES-1:0]                    done_found,

  output logic [$clog2(ENTRIES+1)-1:0]         unreleased
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] SEND = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] OWN = 2'd3;

  logic [1:0]                state_q [ENTRIES];
  logic [EPOCH_WIDTH-1:0]    epoch_q [ENTRIES];
  logic [LB_INDEX_WIDTH-1:0] buffer_q [ENTRIES];
  logic [LINE_WIDTH-1:0]     line_q [ENTRIES];
  logic [PROBE_LANES-1:0][ENTRIES-1:0] holding_q;
  logic [ENTRIES-1:0]        candidate_q;
  logic [ENTRIES-1:1]        send_mask_q;
  logic [ENTRIES-1:0]        class_q;
  logic                      class_valid_q;
  logic [EPOCH_WIDTH-1:0]    class_epoch_q;

  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] to_send;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] owned;
  logic [ENTRIES-1:0] entry_released;
  logic [PROBE_LANES-1:0][ENTRIES-1:0] lane_hit;
  logic [ENTRIES-1:0] probe_hit;
  logic [ENTRIES-1:0] ack_hit;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] sent;
  logic [PROBE_LANES-1:0][ENTRIES-1:0] lane_revoke;
  logic [PROBE_LANES-1:0][ENTRIES-1:0] hold;
  logic [ENTRIES-1:0] revoke;
  logic [ENTRIES-1:0] done;
  logic [PROBE_LANES-1:0][ENTRIES-1:0] holding_next;
  logic [EPOCHS-1:0]  epoch_hot [ENTRIES];

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] vector);
    return vector & (~vector + ENTRIES'(1));
  endfunction

  // entry decode
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_decode
    assign free[entry] = (state_q[entry] == FREE);
    assign to_send[entry] = (state_q[entry] == SEND);
    assign waiting[entry] = (state_q[entry] == WAIT);
    assign owned[entry] = (state_q[entry] == OWN);
    assign epoch_hot[entry] = EPOCHS'(1) << epoch_q[entry];
    assign entry_released[entry] = |(epoch_hot[entry] & released);
    for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_lane
      assign lane_hit[lane][entry] = probe_valid[lane] && (line_q[entry] == probe_line[lane]);
    end
    assign probe_hit[entry] = lane_hit[0][entry] | lane_hit[1][entry];
    assign ack_hit[entry] = |(ack_accept & {ack_select[1][entry], ack_select[0][entry]});
    assign done[entry] = owned[entry] && done_valid[line_q[entry][1:0]]
                         && (done_buffer[line_q[entry][1:0]] == buffer_q[entry]);
  end

  // probe outcome per entry, a revoke counted on the first lane that hits
  assign lane_revoke[0] = lane_hit[0] & owned & ~entry_released;
  assign lane_revoke[1] = lane_hit[1] & ~lane_hit[0] & owned & ~entry_released;
  assign revoke = lane_revoke[0] | lane_revoke[1];

  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_hold
    assign hold[lane] = lane_hit[lane] & entry_released & ((owned & ~done) | ack_hit);
    assign holding_next[lane] = (holding_q[lane] | hold[lane]) & ~done;
    assign holding[lane] = |holding_next[lane];
  end

  // candidate for the next allocation
  logic [ENTRIES-1:0] spare;
  logic [ENTRIES-1:0] candidate_d;

  // an entry freed by this cycle's done can be offered in the next cycle
  assign spare = lowest((free | done) & ~candidate_q);
  assign candidate_d = (write_enable || candidate_q == '0) ? spare : candidate_q;
  assign candidate_valid = |candidate_q;
  assign free_any = |(free | done);
  assign allocate = write_enable ? candidate_q : '0;

  // Waiting requests of the oldest epoch with one in this bank form its class, which is
  // found from the registers of the cycle before, so that the search stays off the send
  // path. An entry allocated in that cycle joins the class, and one sent in it drops out.
  function automatic logic [EPOCHS-1:0] rotate_down(input logic [EPOCHS-1:0] vector, input logic [EPOCHS-1:0] start);
    logic [2*EPOCHS-1:0] doubled;
    logic [EPOCHS-1:0] result;
    doubled = {vector, vector};
    result = '0;
    for (int shift = 0; shift < EPOCHS; shift++) begin
      result |= start[shift] ? doubled[shift +: EPOCHS] : '0;
    end
    return result;
  endfunction

  function automatic logic [EPOCHS-1:0] rotate_up(input logic [EPOCHS-1:0] vector, input logic [EPOCHS-1:0] start);
    logic [2*EPOCHS-1:0] doubled;
    logic [EPOCHS-1:0] result;
    doubled = {vector, vector};
    result = '0;
    for (int shift = 0; shift < EPOCHS; shift++) begin
      result |= start[shift] ? doubled[EPOCHS - shift +: EPOCHS] : '0;
    end
    return result;
  endfunction

  logic [ENTRIES-1:0] class_members;
  logic [EPOCHS-1:0]  class_present;
  logic [EPOCHS-1:0]  class_rotated;
  logic [EPOCHS-1:0]  class_hot;
  logic [ENTRIES-1:0] class_d;
  logic [EPOCH_WIDTH-1:0] class_epoch_d;

  assign class_members = to_send | (write_expected ? candidate_q : '0);

  always_comb begin
    class_present = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      class_present |= to_send[entry] ? epoch_hot[entry] : '0;
    end
    class_present |= write_expected ? (EPOCHS'(1) << write_epoch) : '0;
  end

  assign class_rotated = rotate_down(class_present, oldest);
  assign class_hot = rotate_up(class_rotated & (~class_rotated + EPOCHS'(1)), oldest);

  always_comb begin
    class_epoch_d = '0;
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      class_epoch_d |= class_hot[epoch] ? EPOCH_WIDTH'(epoch) : '0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      class_d[entry] = to_send[entry] && |(epoch_hot[entry] & class_hot);
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      class_d[entry] |= write_expected && candidate_q[entry] && class_hot[write_epoch];
    end
  end

  // Round-robin pick among the class, else the entry allocated in this cycle. A new entry is
  // offered to the lanes before its acceptance is known and confirmed late, to keep the
  // acceptance off the lane selection. When the class has just been sent, another waiting
  // request is offered without order, which the lanes take only with credits to spare.
  logic               queued;
  logic               class_waiting;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] after_last;
  logic [ENTRIES-1:1] above;
  logic [ENTRIES-1:0] queued_pick;
  logic [ENTRIES-1:0] send_pick;

  assign queued = |to_send;
  assign class_waiting = |(to_send & class_q);
  assign eligible = class_waiting ? (to_send & class_q) : to_send;
  assign after_last = eligible & {send_mask_q, 1'b0};
  for (genvar entry = 1; entry < ENTRIES; entry++) begin : g_above
    assign above[entry] = |send_pick[entry-1:0];
  end
  assign queued_pick = (after_last != '0) ? lowest(after_last) : lowest(eligible);
  assign send_pick = queued ? queued_pick : candidate_q;
  assign send_ready = queued | write_expected;
  assign send_confirm = queued | write_enable;
  assign sent = (send_taken && send_confirm) ? send_pick : '0;

  // the oldest epoch that waits here, for the lanes' order
  assign send_ordered = queued ? class_waiting : 1'b1;
  assign wait_valid = queued ? class_valid_q : write_expected;
  assign wait_epoch = queued ? class_epoch_q : write_epoch;

  always_comb begin
    send_index = '0;
    send_epoch = queued ? '0 : write_epoch;
    send_line = queued ? '0 : write_line;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_index |= send_pick[entry] ? INDEX_WIDTH'(entry) : '0;
      send_epoch |= queued_pick[entry] ? epoch_q[entry] : '0;
      send_line |= queued_pick[entry] ? line_q[entry] : '0;
    end
  end

  // acknowledgment lookup
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lookup_waiting[lane] = |(ack_select[lane] & waiting);
      lookup_conflict[lane] = |(ack_select[lane] & probe_hit & ~entry_released);
      lookup_epoch[lane] = '0;
      lookup_slice[lane] = '0;
      lookup_buffer[lane] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        lookup_epoch[lane] |= ack_select[lane][entry] ? epoch_q[entry] : '0;
        lookup_slice[lane] |= ack_select[lane][entry] ? line_q[entry][1:0] : '0;
        lookup_buffer[lane] |= ack_select[lane][entry] ? buffer_q[entry] : '0;
      end
    end
  end

  // probe and completion summaries
  always_comb begin
    revoke_epoch = '0;
    revoke_buffers = '0;
    hold_buffers = '0;
    done_found = '0;
    unreleased = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int lane = 0; lane < PROBE_LANES; lane++) begin
        revoke_epoch[lane] |= lane_revoke[lane][entry] ? epoch_hot[entry] : '0;
        revoke_buffers[lane] |= lane_revoke[lane][entry] ? (LB_ENTRIES'(1) << buffer_q[entry]) : '0;
        hold_buffers[lane] |= hold[lane][entry] ? (LB_ENTRIES'(1) << buffer_q[entry]) : '0;
      end
      done_found |= done[entry] ? (SLICES'(1) << line_q[entry][1:0]) : '0;
      unreleased += $bits(unreleased)'(!free[entry] && !entry_released[entry]);
    end
  end

  // entry state
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                      entry_clk;
    logic [EPOCH_WIDTH-1:0]    entry_epoch_q;
    logic [LB_INDEX_WIDTH-1:0] entry_buffer_q;
    logic [LINE_WIDTH-1:0]     entry_line_q;

    sdu_clock_gate u_gate (
      .clk(clk),
      .enable(allocate[entry]),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_epoch_q <= write_epoch;
      entry_buffer_q <= write_buffer;
      entry_line_q <= write_line;
    end

    assign epoch_q[entry] = entry_epoch_q;
    assign buffer_q[entry] = entry_buffer_q;
    assign line_q[entry] = entry_line_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[entry] <= FREE;
      end else begin
        unique case (state_q[entry])
          FREE: begin
            if (allocate[entry]) begin
              state_q[entry] <= sent[entry] ? WAIT : SEND;
            end
          end
          SEND: begin
            if (sent[entry]) begin
              state_q[entry] <= WAIT;
            end
          end
          WAIT: begin
            if (ack_hit[entry]) begin
              state_q[entry] <= (probe_hit[entry] && !entry_released[entry]) ? SEND : OWN;
            end
          end
          OWN: begin
            if (done[entry]) begin
              state_q[entry] <= FREE;
            end else if (revoke[entry]) begin
              state_q[entry] <= SEND;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_q <= '0;
      candidate_q <= '0;
      send_mask_q <= '0;
      class_q <= '0;
      class_valid_q <= 1'b0;
      class_epoch_q <= '0;
    end else begin
      holding_q <= holding_next;
      candidate_q <= candidate_d;
      class_q <= class_d;
      class_valid_q <= |class_present;
      class_epoch_q <= class_epoch_d;
      if (send_taken) begin
        send_mask_q <= above;
      end
    end
  end

  // a candidate is a free entry, and only an offered bank is written
  assert property (@(posedge clk) disable iff (!rst_n) ((candidate_q & (candidate_q - ENTRIES'(1))) == '0) && ((candidate_q & ~free) == '0));
  assert property (@(posedge clk) disable iff (!rst_n) !write_enable || candidate_q != '0);
  assert property (@(posedge clk) disable iff (!rst_n) !send_taken || send_ready);
  assert property (@(posedge clk) disable iff (!rst_n) !write_enable || write_expected);

  // a probe revokes one entry of an epoch at most, so each lane adds one to an epoch count at most
  for (genvar lane = 0; lane < PROBE_LANES; lane++) begin : g_check_lane
    for (genvar epoch = 0; epoch < EPOCHS; epoch++) begin : g_check
      logic [ENTRIES-1:0] revoke_of_epoch;
      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_bit
        assign revoke_of_epoch[entry] = lane_revoke[lane][entry] && epoch_hot[entry][epoch];
      end
      assert property (@(posedge clk) disable iff (!rst_n) (revoke_of_epoch & (revoke_of_epoch - ENTRIES'(1))) == '0);
    end
  end

endmodule
