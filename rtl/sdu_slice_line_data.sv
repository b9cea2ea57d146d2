module sdu_slice_line_data
  import sdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_mode,

  // one word under byte mask
  input  logic                      merge_valid,
  input  logic [LB_INDEX_WIDTH-1:0] merge_buffer,
  input  logic [2:0]                merge_word,
  input  logic [7:0]                merge_mask,
  input  logic [63:0]               merge_data,

  // one half line, data on the next cycle
  input  logic                      read_enable,
  input  logic [LB_INDEX_WIDTH-1:0] read_buffer,
  input  logic                      read_half,
  output logic [255:0]              read_data
);

  logic [63:0] merge_bit_mask;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merge_bit_mask[8*b +: 8] = {8{merge_mask[b]}};
    end
  end

  // word w of buffer n is in memory w mod 4 at address 2n + w/4
  for (genvar m = 0; m < 4; m++) begin : g_memory
    sdu_sram_64x64 u_line (
      .clk(clk),
      .scan_mode(scan_mode),
      .read_enable(read_enable),
      .read_addr({read_buffer, read_half}),
      .read_data(read_data[64*m +: 64]),
      .write_enable(merge_valid && (merge_word[1:0] == 2'(m))),
      .write_addr({merge_buffer, merge_word[2]}),
      .write_data(merge_data),
      .write_mask(merge_bit_mask)
    );
  end

endmodule
