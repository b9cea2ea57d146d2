module sdu_slice
  import sdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // stores and close tokens from the top
  input  logic         st_valid,
  input  logic [7:0]   st_close,
  input  logic [2:0]   st_epoch,
  input  logic [42:0]  st_addr,
  input  logic [63:0]  st_data,
  input  logic [7:0]   st_mask,
  output logic         st_credit,
  input  logic [6:0]   lim_sq,

  // requests and close tokens to the tracker
  output logic         req_valid,
  output logic [7:0]   req_close,
  output logic [2:0]   req_epoch,
  output logic [4:0]   req_buffer,
  output logic [39:0]  req_line,
  input  logic         req_credit,

  // ownership and release from the tracker
  input  logic [1:0]   grant_valid,
  input  logic [9:0]   grant_buffer,
  input  logic [3:0]   grant_way,
  input  logic [31:0]  revoke_mask,
  input  logic [31:0]  hold_mask,
  input  logic [7:0]   released,

  // buffer and epoch completion to the tracker
  output logic         done_valid,
  output logic [4:0]   done_buffer,
  output logic [7:0]   drained,

  // L1D bank
  output logic         bank_valid,
  output logic [5:0]   bank_set,
  output logic [1:0]   bank_way,
  output logic         bank_half,
  output logic [255:0] bank_data,
  output logic [31:0]  bank_be,
  output logic [31:0]  bank_par,
  input  logic         bank_ready,

  output logic         stall_sq,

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

  // tracker and top inputs, registered
  logic [1:0]            grant_valid_q;
  logic [9:0]            grant_buffer_q;
  logic [3:0]            grant_way_q;
  logic [LB_ENTRIES-1:0] revoke_q;
  logic [LB_ENTRIES-1:0] hold_q;
  logic [EPOCHS-1:0]     released_q;
  logic                  req_credit_q;
  logic [6:0]            lim_sq_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid_q <= '0;
      revoke_q <= '0;
      hold_q <= '0;
      released_q <= '0;
      req_credit_q <= 1'b0;
      lim_sq_q <= '0;
    end else begin
      grant_valid_q <= grant_valid;
      revoke_q <= revoke_mask;
      hold_q <= hold_mask;
      released_q <= released;
      req_credit_q <= req_credit;
      lim_sq_q <= lim_sq;
    end
  end

  always_ff @(posedge clk) begin
    grant_buffer_q <= grant_buffer;
    grant_way_q <= grant_way;
  end

  // input items
  logic        head_present;
  logic        head_store;
  logic [7:0]  head_close;
  logic [2:0]  head_epoch;
  logic [42:0] head_addr;
  logic [63:0] head_data;
  logic [7:0]  head_mask;
  logic        proceed;

  sdu_slice_input_fifo u_input (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .st_valid(st_valid),
    .st_close(st_close),
    .st_epoch(st_epoch),
    .st_addr(st_addr),
    .st_data(st_data),
    .st_mask(st_mask),
    .st_credit(st_credit),
    .head_present(head_present),
    .head_store(head_store),
    .head_close(head_close),
    .head_epoch(head_epoch),
    .head_addr(head_addr),
    .head_data(head_data),
    .head_mask(head_mask),
    .pop(proceed)
  );

  // lookup and dispatch of the head item
  logic                      hit;
  logic [LB_INDEX_WIDTH-1:0] hit_buffer;
  logic                      hit_owned;
  logic                      buffer_room;
  logic [LB_INDEX_WIDTH-1:0] vacant_buffer;
  logic                      queue_room;
  logic                      store_waits;
  logic                      item_out;
  logic [2:0]                credits;
  logic                      store;
  logic                      store_prepare;

  assign store_prepare = head_present && head_store;
  assign store_waits = store_prepare && !(queue_room && (hit || buffer_room));
  assign item_out = (|head_close) || (head_store && !hit);

  // a credit returned in this cycle is spent at once, so four credits carry one item a cycle
  assign proceed = head_present && !store_waits && (!item_out || (credits != '0) || req_credit_q);
  assign store = proceed && head_store;

  // merge stage outputs
  logic                      merge_valid;
  logic [LB_INDEX_WIDTH-1:0] merge_buffer;
  logic [2:0]                merge_word;
  logic [7:0]                merge_mask;
  logic [63:0]               merge_data;

  sdu_slice_store_queue u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .limit(lim_sq_q),
    .room(queue_room),
    .allocate_prepare(store_prepare),
    .allocate(store),
    .allocate_epoch(head_epoch),
    .allocate_buffer(hit ? hit_buffer : vacant_buffer),
    .allocate_owned(hit && hit_owned),
    .allocate_word(head_addr[2:0]),
    .allocate_mask(head_mask),
    .allocate_data(head_data),
    .grant_valid(grant_valid_q),
    .grant_buffer(grant_buffer_q),
    .revoke(revoke_q),
    .released(released_q),
    .merge_valid(merge_valid),
    .merge_buffer(merge_buffer),
    .merge_word(merge_word),
    .merge_mask(merge_mask),
    .merge_data(merge_data)
  );

  // line buffers
  logic [LB_ENTRIES-1:0]     writable;
  logic [LB_ENTRIES-1:0]     low_used;
  logic [LB_ENTRIES-1:0]     high_used;
  logic                      select_valid;
  logic [LB_INDEX_WIDTH-1:0] select_buffer;
  logic                      free_valid;
  logic [LB_INDEX_WIDTH-1:0] free_buffer;
  logic [LB_INDEX_WIDTH-1:0] beat_buffer;
  logic                      beat_half;
  logic [31:0]               beat_enable;
  logic [5:0]                beat_set;
  logic [1:0]                beat_way;
  logic [EPOCHS-1:0]         epoch_busy;

  sdu_slice_line_table u_table (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .lookup_line(head_addr[42:5]),
    .lookup_epoch(head_epoch),
    .hit(hit),
    .hit_buffer(hit_buffer),
    .hit_owned(hit_owned),
    .room(buffer_room),
    .vacant_buffer(vacant_buffer),
    .allocate_prepare(store_prepare && !hit),
    .allocate(store && !hit),
    .joins(store && hit),
    .merge_valid(merge_valid),
    .merge_buffer(merge_buffer),
    .merge_word(merge_word),
    .merge_mask(merge_mask),
    .grant_valid(grant_valid_q),
    .grant_buffer(grant_buffer_q),
    .grant_way(grant_way_q),
    .revoke(revoke_q),
    .hold(hold_q),
    .released(released_q),
    .writable(writable),
    .low_used(low_used),
    .high_used(high_used),
    .select_valid(select_valid),
    .select_buffer(select_buffer),
    .free_valid(free_valid),
    .free_buffer(free_buffer),
    .beat_buffer(beat_buffer),
    .beat_half(beat_half),
    .beat_enable(beat_enable),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .epoch_busy(epoch_busy)
  );

  logic                      read_enable;
  logic [LB_INDEX_WIDTH-1:0] read_buffer;
  logic                      read_half;
  logic [255:0]              read_data;

  sdu_slice_line_data u_data (
    .clk(clk),
    .scan_mode(scan_mode),
    .merge_valid(merge_valid),
    .merge_buffer(merge_buffer),
    .merge_word(merge_word),
    .merge_mask(merge_mask),
    .merge_data(merge_data),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_half(read_half),
    .read_data(read_data)
  );

  sdu_slice_bank_write u_bank (
    .clk(clk),
    .rst_n(reset_n),
    .scan_mode(scan_mode),
    .writable(writable),
    .low_used(low_used),
    .high_used(high_used),
    .select_valid(select_valid),
    .select_buffer(select_buffer),
    .free_valid(free_valid),
    .free_buffer(free_buffer),
    .read_enable(read_enable),
    .read_buffer(read_buffer),
    .read_half(read_half),
    .read_data(read_data),
    .beat_buffer(beat_buffer),
    .beat_half(beat_half),
    .beat_enable(beat_enable),
    .beat_set(beat_set),
    .beat_way(beat_way),
    .done_valid(done_valid),
    .done_buffer(done_buffer),
    .bank_valid(bank_valid),
    .bank_set(bank_set),
    .bank_way(bank_way),
    .bank_half(bank_half),
    .bank_data(bank_data),
    .bank_be(bank_be),
    .bank_par(bank_par),
    .bank_ready(bank_ready)
  );

  // requests and close tokens, one item per credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(REQUEST_FIFO_DEPTH);
      req_valid <= 1'b0;
      req_close <= '0;
    end else begin
      credits <= credits + 3'(req_credit_q) - 3'(proceed && item_out);
      req_valid <= store && !hit;
      req_close <= proceed ? head_close : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_epoch <= '0;
      req_buffer <= '0;
      req_line <= '0;
    end else if (store && !hit) begin
      req_epoch <= head_epoch;
      req_buffer <= vacant_buffer;
      req_line <= head_addr[42:3];
    end
  end

  // drained once the close token is in and no buffer of the epoch is left
  logic [EPOCHS-1:0] token_seen;
  logic [EPOCHS-1:0] drained_now;

  assign drained_now = token_seen & ~epoch_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_seen <= '0;
      drained <= '0;
      stall_sq <= 1'b0;
    end else begin
      token_seen <= (token_seen & ~drained_now) | (proceed ? head_close : '0);
      drained <= drained_now;
      stall_sq <= store_waits;
    end
  end

  // a queued store carries the owned bit of its buffer
  for (genvar i = 0; i < SQ_ENTRIES; i++) begin : g_owned_check
    assert property (@(posedge clk) disable iff (!reset_n)
      !u_queue.valid[i] || (u_queue.owned[i] == u_table.owned[u_queue.entry_buffer[i]]));
  end

  // no more request credits than the tracker holds items
  assert property (@(posedge clk) disable iff (!reset_n) credits <= 3'(REQUEST_FIFO_DEPTH));

  // scan chains are stitched after synthesis, which also gates the chain output with scan_en
  assign scan_out = 1'b0;

endmodule
