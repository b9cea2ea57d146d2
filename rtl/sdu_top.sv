module sdu_top
  import sdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // commit port, lane 0 older
  input  logic [1:0]   cmt_valid,
  input  logic [91:0]  cmt_addr,
  input  logic [127:0] cmt_data,
  input  logic [15:0]  cmt_mask,
  input  logic [1:0]   cmt_fence,
  output logic [1:0]   cmt_credit,
  input  logic         cmt_core_ready,
  output logic         cmt_sdu_ready,

  // L1D bank 0
  output logic         bank0_valid,
  output logic [5:0]   bank0_set,
  output logic [1:0]   bank0_way,
  output logic         bank0_half,
  output logic [255:0] bank0_data,
  output logic [31:0]  bank0_be,
  output logic [31:0]  bank0_par,
  input  logic         bank0_ready,
  // L1D bank 1
  output logic         bank1_valid,
  output logic [5:0]   bank1_set,
  output logic [1:0]   bank1_way,
  output logic         bank1_half,
  output logic [255:0] bank1_data,
  output logic [31:0]  bank1_be,
  output logic [31:0]  bank1_par,
  input  logic         bank1_ready,
  // L1D bank 2
  output logic         bank2_valid,
  output logic [5:0]   bank2_set,
  output logic [1:0]   bank2_way,
  output logic         bank2_half,
  output logic [255:0] bank2_data,
  output logic [31:0]  bank2_be,
  output logic [31:0]  bank2_par,
  input  logic         bank2_ready,
  // L1D bank 3
  output logic         bank3_valid,
  output logic [5:0]   bank3_set,
  output logic [1:0]   bank3_way,
  output logic         bank3_half,
  output logic [255:0] bank3_data,
  output logic [31:0]  bank3_be,
  output logic [31:0]  bank3_par,
  input  logic         bank3_ready,

  // L2 port toward the mesh stop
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

  // APB slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // chains 0 and 1 of the top's own registers are joined at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out
);

  logic               top_rst_n;
  logic               tracker_rst_n;
  logic [3:0]         slice_rst_n;
  logic               apb_rst_n;

  logic [1:0]         head_valid;
  logic [1:0]         head_fence;
  logic [1:0]         head_store;
  logic [3:0]         head_slice;
  logic [85:0]        head_addr;
  logic [127:0]       head_data;
  logic [15:0]        head_mask;
  logic [1:0]         take;
  logic               commit_overflow;

  logic [2:0]         current_epoch;
  logic [7:0]         in_flight;
  logic               open_one_ok;
  logic               open_two_ok;
  logic [1:0]         close;
  logic               stall_epoch;

  logic [3:0]         st_valid;
  logic [31:0]        st_close;
  logic [11:0]        st_epoch;
  logic [171:0]       st_addr;
  logic [255:0]       st_data;
  logic [31:0]        st_mask;
  logic [3:0]         st_credit;

  logic [3:0]         req_valid;
  logic [31:0]        req_close;
  logic [11:0]        req_epoch;
  logic [19:0]        req_buffer;
  logic [159:0]       req_line;
  logic [3:0]         req_credit;
  logic [7:0]         grant_valid;
  logic [39:0]        grant_buffer;
  logic [15:0]        grant_way;
  logic [127:0]       revoke_mask;
  logic [127:0]       hold_mask;
  logic [7:0]         released;
  logic [3:0]         done_valid;
  logic [19:0]        done_buffer;
  logic [31:0]        drained;
  logic [7:0]         retired;
  logic               stall_pending;
  logic [3:0]         stall_sq;
  logic [2:0]         tracker_error;

  logic               access_req;
  logic [2:0]         access_select;
  logic               access_write;
  logic [3:0]         access_data;
  logic               access_ack;
  logic [31:0]        read_data;
  logic               limit_req;
  logic [16:0]        limit_data;
  logic               limit_ack;
  logic               core_up;
  logic               limits_valid;
  logic               limits_settled;
  logic               limits_current;
  logic [3:0]         lim_epochs;
  logic [5:0]         lim_pending;
  logic [6:0]         lim_sq;

  logic [4:0]         partition_scan_out;

  // bank pins by slice
  logic [3:0]         bank_valid;
  logic [23:0]        bank_set;
  logic [7:0]         bank_way;
  logic [3:0]         bank_half;
  logic [1023:0]      bank_data;
  logic [127:0]       bank_be;
  logic [127:0]       bank_par;
  logic [3:0]         bank_ready;

  assign {bank3_valid, bank2_valid, bank1_valid, bank0_valid} = bank_valid;
  assign {bank3_set, bank2_set, bank1_set, bank0_set} = bank_set;
  assign {bank3_way, bank2_way, bank1_way, bank0_way} = bank_way;
  assign {bank3_half, bank2_half, bank1_half, bank0_half} = bank_half;
  assign {bank3_data, bank2_data, bank1_data, bank0_data} = bank_data;
  assign {bank3_be, bank2_be, bank1_be, bank0_be} = bank_be;
  assign {bank3_par, bank2_par, bank1_par, bank0_par} = bank_par;
  assign bank_ready = {bank3_ready, bank2_ready, bank1_ready, bank0_ready};

  // resets
  sdu_top_reset u_reset (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_mode(scan_mode),
    .top_rst_n(top_rst_n),
    .tracker_rst_n(tracker_rst_n),
    .slice_rst_n(slice_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  // commit port and buffer
  sdu_top_commit u_commit (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_mode(scan_mode),
    .cmt_valid(cmt_valid),
    .cmt_addr(cmt_addr),
    .cmt_data(cmt_data),
    .cmt_mask(cmt_mask),
    .cmt_fence(cmt_fence),
    .cmt_credit(cmt_credit),
    .cmt_core_ready(cmt_core_ready),
    .cmt_sdu_ready(cmt_sdu_ready),
    .limits_current(limits_current),
    .overflow(commit_overflow),
    .head_valid(head_valid),
    .head_fence(head_fence),
    .head_store(head_store),
    .head_slice(head_slice),
    .head_addr(head_addr),
    .head_data(head_data),
    .head_mask(head_mask),
    .take(take)
  );

  // epochs
  sdu_top_epoch u_epoch (
    .clk(clk),
    .rst_n(top_rst_n),
    .limit(lim_epochs),
    .close(close),
    .retired(retired),
    .current(current_epoch),
    .in_flight(in_flight),
    .open_one_ok(open_one_ok),
    .open_two_ok(open_two_ok)
  );

  // steering to the slices
  sdu_top_steer u_steer (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_fence(head_fence),
    .head_store(head_store),
    .head_slice(head_slice),
    .head_addr(head_addr),
    .head_data(head_data),
    .head_mask(head_mask),
    .take(take),
    .current_epoch(current_epoch),
    .open_one_ok(open_one_ok),
    .open_two_ok(open_two_ok),
    .close(close),
    .stall_epoch(stall_epoch),
    .st_valid(st_valid),
    .st_close(st_close),
    .st_epoch(st_epoch),
    .st_addr(st_addr),
    .st_data(st_data),
    .st_mask(st_mask),
    .st_credit(st_credit)
  );

  // registers, apb side
  sdu_apb_slave u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_req(access_req),
    .access_select(access_select),
    .access_write(access_write),
    .access_data(access_data),
    .access_ack(access_ack),
    .read_data(read_data),
    .limit_req(limit_req),
    .limit_data(limit_data),
    .limits_settled(limits_settled),
    .limit_ack(limit_ack),
    .core_up(core_up),
    .limits_valid(limits_valid)
  );

  // registers, clk side
  sdu_apb_registers u_registers (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_mode(scan_mode),
    .access_req(access_req),
    .access_select(access_select),
    .access_write(access_write),
    .access_data(access_data),
    .access_ack(access_ack),
    .read_data(read_data),
    .limit_req(limit_req),
    .limit_data(limit_data),
    .limits_settled(limits_settled),
    .limit_ack(limit_ack),
    .core_up(core_up),
    .limits_valid(limits_valid),
    .limits_current(limits_current),
    .lim_epochs(lim_epochs),
    .lim_pending(lim_pending),
    .lim_sq(lim_sq),
    .stall_epoch(stall_epoch),
    .stall_pending(stall_pending),
    .stall_sq(stall_sq),
    .tracker_error(tracker_error),
    .commit_overflow(commit_overflow),
    .released(released),
    .in_flight(in_flight),
    .current_epoch(current_epoch)
  );

  // tracker
  sdu_tracker u_tracker (
    .clk(clk),
    .rst_n(tracker_rst_n),
    .req_valid(req_valid),
    .req_close(req_close),
    .req_epoch(req_epoch),
    .req_buffer(req_buffer),
    .req_line(req_line),
    .req_credit(req_credit),
    .grant_valid(grant_valid),
    .grant_buffer(grant_buffer),
    .grant_way(grant_way),
    .revoke_mask(revoke_mask),
    .hold_mask(hold_mask),
    .released(released),
    .done_valid(done_valid),
    .done_buffer(done_buffer),
    .drained(drained),
    .retired(retired),
    .lim_pending(lim_pending),
    .stall_pending(stall_pending),
    .error(tracker_error),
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[2]),
    .scan_out(partition_scan_out[0])
  );

  // slices, slice k behind bank k
  sdu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .st_valid(st_valid[0]),
    .st_close(st_close[7:0]),
    .st_epoch(st_epoch[2:0]),
    .st_addr(st_addr[42:0]),
    .st_data(st_data[63:0]),
    .st_mask(st_mask[7:0]),
    .st_credit(st_credit[0]),
    .lim_sq(lim_sq),
    .req_valid(req_valid[0]),
    .req_close(req_close[7:0]),
    .req_epoch(req_epoch[2:0]),
    .req_buffer(req_buffer[4:0]),
    .req_line(req_line[39:0]),
    .req_credit(req_credit[0]),
    .grant_valid(grant_valid[1:0]),
    .grant_buffer(grant_buffer[9:0]),
    .grant_way(grant_way[3:0]),
    .revoke_mask(revoke_mask[31:0]),
    .hold_mask(hold_mask[31:0]),
    .released(released),
    .done_valid(done_valid[0]),
    .done_buffer(done_buffer[4:0]),
    .drained(drained[7:0]),
    .bank_valid(bank_valid[0]),
    .bank_set(bank_set[5:0]),
    .bank_way(bank_way[1:0]),
    .bank_half(bank_half[0]),
    .bank_data(bank_data[255:0]),
    .bank_be(bank_be[31:0]),
    .bank_par(bank_par[31:0]),
    .bank_ready(bank_ready[0]),
    .stall_sq(stall_sq[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3]),
    .scan_out(partition_scan_out[1])
  );

  sdu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .st_valid(st_valid[1]),
    .st_close(st_close[15:8]),
    .st_epoch(st_epoch[5:3]),
    .st_addr(st_addr[85:43]),
    .st_data(st_data[127:64]),
    .st_mask(st_mask[15:8]),
    .st_credit(st_credit[1]),
    .lim_sq(lim_sq),
    .req_valid(req_valid[1]),
    .req_close(req_close[15:8]),
    .req_epoch(req_epoch[5:3]),
    .req_buffer(req_buffer[9:5]),
    .req_line(req_line[79:40]),
    .req_credit(req_credit[1]),
    .grant_valid(grant_valid[3:2]),
    .grant_buffer(grant_buffer[19:10]),
    .grant_way(grant_way[7:4]),
    .revoke_mask(revoke_mask[63:32]),
    .hold_mask(hold_mask[63:32]),
    .released(released),
    .done_valid(done_valid[1]),
    .done_buffer(done_buffer[9:5]),
    .drained(drained[15:8]),
    .bank_valid(bank_valid[1]),
    .bank_set(bank_set[11:6]),
    .bank_way(bank_way[3:2]),
    .bank_half(bank_half[1]),
    .bank_data(bank_data[511:256]),
    .bank_be(bank_be[63:32]),
    .bank_par(bank_par[63:32]),
    .bank_ready(bank_ready[1]),
    .stall_sq(stall_sq[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[4]),
    .scan_out(partition_scan_out[2])
  );

  sdu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .st_valid(st_valid[2]),
    .st_close(st_close[23:16]),
    .st_epoch(st_epoch[8:6]),
    .st_addr(st_addr[128:86]),
    .st_data(st_data[191:128]),
    .st_mask(st_mask[23:16]),
    .st_credit(st_credit[2]),
    .lim_sq(lim_sq),
    .req_valid(req_valid[2]),
    .req_close(req_close[23:16]),
    .req_epoch(req_epoch[8:6]),
    .req_buffer(req_buffer[14:10]),
    .req_line(req_line[119:80]),
    .req_credit(req_credit[2]),
    .grant_valid(grant_valid[5:4]),
    .grant_buffer(grant_buffer[29:20]),
    .grant_way(grant_way[11:8]),
    .revoke_mask(revoke_mask[95:64]),
    .hold_mask(hold_mask[95:64]),
    .released(released),
    .done_valid(done_valid[2]),
    .done_buffer(done_buffer[14:10]),
    .drained(drained[23:16]),
    .bank_valid(bank_valid[2]),
    .bank_set(bank_set[17:12]),
    .bank_way(bank_way[5:4]),
    .bank_half(bank_half[2]),
    .bank_data(bank_data[767:512]),
    .bank_be(bank_be[95:64]),
    .bank_par(bank_par[95:64]),
    .bank_ready(bank_ready[2]),
    .stall_sq(stall_sq[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[5]),
    .scan_out(partition_scan_out[3])
  );

  sdu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .st_valid(st_valid[3]),
    .st_close(st_close[31:24]),
    .st_epoch(st_epoch[11:9]),
    .st_addr(st_addr[171:129]),
    .st_data(st_data[255:192]),
    .st_mask(st_mask[31:24]),
    .st_credit(st_credit[3]),
    .lim_sq(lim_sq),
    .req_valid(req_valid[3]),
    .req_close(req_close[31:24]),
    .req_epoch(req_epoch[11:9]),
    .req_buffer(req_buffer[19:15]),
    .req_line(req_line[159:120]),
    .req_credit(req_credit[3]),
    .grant_valid(grant_valid[7:6]),
    .grant_buffer(grant_buffer[39:30]),
    .grant_way(grant_way[15:12]),
    .revoke_mask(revoke_mask[127:96]),
    .hold_mask(hold_mask[127:96]),
    .released(released),
    .done_valid(done_valid[3]),
    .done_buffer(done_buffer[19:15]),
    .drained(drained[31:24]),
    .bank_valid(bank_valid[3]),
    .bank_set(bank_set[23:18]),
    .bank_way(bank_way[7:6]),
    .bank_half(bank_half[3]),
    .bank_data(bank_data[1023:768]),
    .bank_be(bank_be[127:96]),
    .bank_par(bank_par[127:96]),
    .bank_ready(bank_ready[3]),
    .stall_sq(stall_sq[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[6]),
    .scan_out(partition_scan_out[4])
  );

  // partition chains are low outside shift; the top's own chains 0 and 1 come with scan insertion
  assign scan_out = {partition_scan_out & {5{scan_en}}, 2'b00};

endmodule
