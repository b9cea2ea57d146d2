module sdu_slice_store_queue
  import sdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,

  input  logic [6:0]                limit,
  output logic                      room,

  // allocation
  input  logic                      allocate_prepare,
  input  logic                      allocate,
  input  logic [2:0]                allocate_epoch,
  input  logic [LB_INDEX_WIDTH-1:0] allocate_buffer,
  input  logic                      allocate_owned,
  input  logic [2:0]                allocate_word,
  input  logic [7:0]                allocate_mask,
  input  logic [63:0]               allocate_data,

  // ownership and release
  input  logic [1:0]                grant_valid,
  input  logic [9:0]                grant_buffer,
  input  logic [LB_ENTRIES-1:0]     revoke,
  input  logic [EPOCHS-1:0]         released,

  // merge into the line buffers
  output logic                      merge_valid,
  output logic [LB_INDEX_WIDTH-1:0] merge_buffer,
  output logic [2:0]                merge_word,
  output logic [7:0]                merge_mask,
  output logic [63:0]               merge_data
);

  localparam int ENTRIES = SQ_ENTRIES;
  localparam int INDEX_WIDTH = SQ_INDEX_WIDTH;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int older_entry, int younger_entry);
    return older_entry * ENTRIES - older_entry * (older_entry + 1) / 2 + younger_entry - older_entry - 1;
  endfunction

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] owned;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] candidate;
  logic [6:0]         occupancy;

  // entry fields, written on allocation only
  logic [EPOCHS-1:0]         entry_epoch [ENTRIES];
  logic [LB_INDEX_WIDTH-1:0] entry_buffer [ENTRIES];
  logic [2:0]                entry_word [ENTRIES];
  logic [7:0]                entry_mask [ENTRIES];

  logic [EPOCHS-1:0] allocate_epoch_onehot;

  assign allocate_epoch_onehot = EPOCHS'(1) << allocate_epoch;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    sdu_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_prepare && candidate[i]),
      .test_enable(scan_mode),
      .gated_clk(entry_clk)
    );

    logic [EPOCHS-1:0]         epoch;
    logic [LB_INDEX_WIDTH-1:0] buffer;
    logic [2:0]                word;
    logic [7:0]                mask;

    always_ff @(posedge entry_clk) begin
      epoch <= allocate_epoch_onehot;
      buffer <= allocate_buffer;
      word <= allocate_word;
      mask <= allocate_mask;
    end

    assign entry_epoch[i] = epoch;
    assign entry_buffer[i] = buffer;
    assign entry_word[i] = word;
    assign entry_mask[i] = mask;
  end

  // free entry for the next store, lowest index first
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] free_below;
  logic [INDEX_WIDTH-1:0] candidate_index;

  assign free = ~valid;

  always_comb begin
    free_below = free << 1;
    for (int distance = 1; distance < ENTRIES; distance = distance * 2) begin
      free_below = free_below | (free_below << distance);
    end
  end

  assign candidate = free & ~free_below;

  always_comb begin
    candidate_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (candidate[i]) begin
        candidate_index = candidate_index | INDEX_WIDTH'(i);
      end
    end
  end

  assign room = (occupancy < limit);

  // age matrix, bit of pair (i, j) with i < j set when entry i is older
  logic [PAIRS-1:0] older;
  logic             age_clk;

  sdu_clock_gate u_age_gate (
    .clk(clk),
    .enable(allocate_prepare),
    .test_enable(scan_mode),
    .gated_clk(age_clk)
  );

  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      always_ff @(posedge age_clk) begin
        older[pair_index(i, j)] <= candidate[j] | (older[pair_index(i, j)] & ~candidate[i]);
      end
    end
  end

  // ownership with this cycle's grant and revoke applied
  logic [ENTRIES-1:0] grant_hit;
  logic [ENTRIES-1:0] revoke_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant_hit[i] = (grant_valid[0] && (grant_buffer[4:0] == entry_buffer[i]))
                   || (grant_valid[1] && (grant_buffer[9:5] == entry_buffer[i]));
      revoke_hit[i] = revoke[entry_buffer[i]];
    end
  end

  // oldest eligible store
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] blocked;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible[i] = valid[i] && (owned[i] || grant_hit[i]) && !revoke_hit[i] && (|(released & entry_epoch[i]));
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        blocked[i] = blocked[i] | (eligible[j] & older[pair_index(j, i)]);
      end
      for (int j = i + 1; j < ENTRIES; j++) begin
        blocked[i] = blocked[i] | (eligible[j] & ~older[pair_index(i, j)]);
      end
    end
  end

  assign pick = eligible & ~blocked;

  logic [INDEX_WIDTH-1:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pick[i]) begin
        pick_index = pick_index | INDEX_WIDTH'(i);
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      owned <= '0;
      occupancy <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && candidate[i]) begin
          valid[i] <= 1'b1;
          owned[i] <= allocate_owned;
        end else begin
          valid[i] <= valid[i] & ~pick[i];
          owned[i] <= (owned[i] | grant_hit[i]) & ~revoke_hit[i];
        end
      end
      occupancy <= occupancy + 7'(allocate) - 7'(|eligible);
    end
  end

  // store data
  logic [63:0] read_data;

  sdu_sram_64x64 u_data (
    .clk(clk),
    .scan_mode(scan_mode),
    .read_enable(|eligible),
    .read_addr(6'(pick_index)),
    .read_data(read_data),
    .write_enable(allocate),
    .write_addr(6'(candidate_index)),
    .write_data(allocate_data),
    .write_mask({64{1'b1}})
  );

  // merge stage
  logic                   picked;
  logic [INDEX_WIDTH-1:0] picked_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
    end else begin
      picked <= |eligible;
    end
  end

  always_ff @(posedge clk) begin
    picked_index <= pick_index;
  end

  always_comb begin
    merge_buffer = '0;
    merge_word = '0;
    merge_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (picked_index == INDEX_WIDTH'(i)) begin
        merge_buffer = entry_buffer[i];
        merge_word = entry_word[i];
        merge_mask = entry_mask[i];
      end
    end
  end

  assign merge_valid = picked;
  assign merge_data = read_data;

endmodule
