module grimsby_ifu #(
  parameter QUEUE_DEPTH = 17
) (
  input  wire         core_clk,
  input  wire         axi_clk,
  input  wire         core_rst_n,
  input  wire         axi_rst_n,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  output wire         ic_req_valid,
  output wire [42:0]  ic_req_addr,
  output wire [10:0]  ic_req_tag,
  input  wire         ic_req_ready,

  input  wire         ic_fill_valid,
  input  wire [42:0]  ic_fill_addr,
  input  wire [10:0]  ic_fill_tag,
  input  wire [255:0] ic_fill_data,
  input  wire         ic_fill_error,
  output wire         ic_fill_ready,

  input  wire         redir_valid,
  input  wire [4:0]   redir_wave,
  input  wire [44:0]  redir_pc,
  input  wire [1:0]   redir_kind,
  output wire         redir_ready,

  output wire         q_valu0_valid,
  output wire [63:0]  q_valu0_data,
  input  wire         q_valu0_ready,
  output wire         q_valu1_valid,
  output wire [63:0]  q_valu1_data,
  input  wire         q_valu1_ready,
  output wire         q_sfu_valid,
  output wire [63:0]  q_sfu_data,
  input  wire         q_sfu_ready,
  output wire         q_tex_valid,
  output wire [63:0]  q_tex_data,
  input  wire         q_tex_ready,
  output wire         q_salu_valid,
  output wire [63:0]  q_salu_data,
  input  wire         q_salu_ready,
  output wire         q_exp_valid,
  output wire [63:0]  q_exp_data,
  input  wire         q_exp_ready,

  input  wire         lit0_req_valid,
  input  wire [3:0]   lit0_req_wave,
  input  wire [4:0]   lit0_req_ptr,
  input  wire         lit0_req_release,
  output wire         lit0_req_ready,
  output wire         lit0_resp_valid,
  output wire [63:0]  lit0_resp_data,
  input  wire         lit0_resp_ready,

  input  wire         lit1_req_valid,
  input  wire [3:0]   lit1_req_wave,
  input  wire [4:0]   lit1_req_ptr,
  input  wire         lit1_req_release,
  output wire         lit1_req_ready,
  output wire         lit1_resp_valid,
  output wire [63:0]  lit1_resp_data,
  input  wire         lit1_resp_ready,

  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  wire core_rst;
  wire axi_rst;

  ifu_reset_sync u_reset_sync_core (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .rst        (core_rst)
  );

  ifu_reset_sync u_reset_sync_axi (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .rst        (axi_rst)
  );

  // fetch control
  wire [15:0]  wave_ready_0;
  wire [15:0]  wave_ready_1;
  wire [719:0] pc_0;
  wire [719:0] pc_1;
  wire [15:0]  prs_l_0;
  wire [15:0]  prs_l1_0;
  wire [15:0]  err_l_0;
  wire [15:0]  err_l1_0;
  wire [15:0]  prs_l_1;
  wire [15:0]  prs_l1_1;
  wire [15:0]  err_l_1;
  wire [15:0]  err_l1_1;
  wire         fill_we_0;
  wire         fill_we_1;
  wire [6:0]   fill_row;
  wire [255:0] fill_data;
  wire [31:0]  fault_set;
  wire         fill_dropped;

  wire         adv_0;
  wire         adv_1;
  wire         r1_valid_0;
  wire [3:0]   r1_wave_0;
  wire         r1_valid_1;
  wire [3:0]   r1_wave_1;
  wire         b_valid_0;
  wire [3:0]   b_wave_0;
  wire         b_valid_1;
  wire [3:0]   b_wave_1;
  wire         r3_valid_0;
  wire [3:0]   r3_wave_0;
  wire         r3_valid_1;
  wire [3:0]   r3_wave_1;
  wire         r4_valid_0;
  wire [3:0]   r4_wave_0;
  wire         r4_valid_1;
  wire [3:0]   r4_wave_1;

  wire         wb_valid_0;
  wire [3:0]   wb_wave_0;
  wire [1:0]   wb_kind_0;
  wire [44:0]  wb_pc_0;
  wire         wb_wait_next_0;
  wire         wb_valid_1;
  wire [3:0]   wb_wave_1;
  wire [1:0]   wb_kind_1;
  wire [44:0]  wb_pc_1;
  wire         wb_wait_next_1;

  // port handshakes held off while the logic behind them is in reset. the AXI readies see
  // the core reset only through the slave's own registered copy, because a core_clk edge
  // falls in the middle of an axi_clk cycle and leaves the direct path no time
  wire         ic_req_valid_q;
  wire         ic_fill_ready_q;
  wire         redir_ready_q;
  wire         q_valu0_valid_q;
  wire         q_valu1_valid_q;
  wire         q_sfu_valid_q;
  wire         q_tex_valid_q;
  wire         q_salu_valid_q;
  wire         q_exp_valid_q;
  wire         lit0_req_ready_q;
  wire         lit0_resp_valid_q;
  wire         lit1_req_ready_q;
  wire         lit1_resp_valid_q;
  wire         s_axi_awready_q;
  wire         s_axi_wready_q;
  wire         s_axi_arready_q;
  wire         s_axi_bvalid_q;
  wire         s_axi_rvalid_q;

  assign ic_req_valid = ic_req_valid_q & ~core_rst;
  assign ic_fill_ready = ic_fill_ready_q & ~core_rst;
  assign redir_ready = redir_ready_q & ~core_rst;
  assign q_valu0_valid = q_valu0_valid_q & ~core_rst;
  assign q_valu1_valid = q_valu1_valid_q & ~core_rst;
  assign q_sfu_valid = q_sfu_valid_q & ~core_rst;
  assign q_tex_valid = q_tex_valid_q & ~core_rst;
  assign q_salu_valid = q_salu_valid_q & ~core_rst;
  assign q_exp_valid = q_exp_valid_q & ~core_rst;
  assign lit0_req_ready = lit0_req_ready_q & ~core_rst;
  assign lit0_resp_valid = lit0_resp_valid_q & ~core_rst;
  assign lit1_req_ready = lit1_req_ready_q & ~core_rst;
  assign lit1_resp_valid = lit1_resp_valid_q & ~core_rst;
  assign s_axi_awready = s_axi_awready_q & ~axi_rst;
  assign s_axi_wready = s_axi_wready_q & ~axi_rst;
  assign s_axi_arready = s_axi_arready_q & ~axi_rst;
  assign s_axi_bvalid = s_axi_bvalid_q & ~axi_rst;
  assign s_axi_rvalid = s_axi_rvalid_q & ~axi_rst;

  ifu_fetch_ctrl u_fetch_ctrl (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .ic_req_valid   (ic_req_valid_q),
    .ic_req_addr    (ic_req_addr),
    .ic_req_tag     (ic_req_tag),
    .ic_req_ready   (ic_req_ready),
    .ic_fill_valid  (ic_fill_valid),
    .ic_fill_addr   (ic_fill_addr),
    .ic_fill_tag    (ic_fill_tag),
    .ic_fill_data   (ic_fill_data),
    .ic_fill_error  (ic_fill_error),
    .ic_fill_ready  (ic_fill_ready_q),
    .redir_valid    (redir_valid),
    .redir_wave     (redir_wave),
    .redir_pc       (redir_pc),
    .redir_kind     (redir_kind),
    .redir_ready    (redir_ready_q),
    .wave_ready_0   (wave_ready_0),
    .wave_ready_1   (wave_ready_1),
    .pc_0           (pc_0),
    .pc_1           (pc_1),
    .prs_l_0        (prs_l_0),
    .prs_l1_0       (prs_l1_0),
    .err_l_0        (err_l_0),
    .err_l1_0       (err_l1_0),
    .prs_l_1        (prs_l_1),
    .prs_l1_1       (prs_l1_1),
    .err_l_1        (err_l_1),
    .err_l1_1       (err_l1_1),
    .fill_we_0      (fill_we_0),
    .fill_we_1      (fill_we_1),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .adv_0          (adv_0),
    .r1_valid_0     (r1_valid_0),
    .r1_wave_0      (r1_wave_0),
    .r2_valid_0     (b_valid_0),
    .r2_wave_0      (b_wave_0),
    .r3_valid_0     (r3_valid_0),
    .r3_wave_0      (r3_wave_0),
    .r4_valid_0     (r4_valid_0),
    .r4_wave_0      (r4_wave_0),
    .adv_1          (adv_1),
    .r1_valid_1     (r1_valid_1),
    .r1_wave_1      (r1_wave_1),
    .r2_valid_1     (b_valid_1),
    .r2_wave_1      (b_wave_1),
    .r3_valid_1     (r3_valid_1),
    .r3_wave_1      (r3_wave_1),
    .r4_valid_1     (r4_valid_1),
    .r4_wave_1      (r4_wave_1),
    .wb_valid_0     (wb_valid_0),
    .wb_wave_0      (wb_wave_0),
    .wb_kind_0      (wb_kind_0),
    .wb_pc_0        (wb_pc_0),
    .wb_wait_next_0 (wb_wait_next_0),
    .wb_valid_1     (wb_valid_1),
    .wb_wave_1      (wb_wave_1),
    .wb_kind_1      (wb_kind_1),
    .wb_pc_1        (wb_pc_1),
    .wb_wait_next_1 (wb_wait_next_1),
    .fill_dropped   (fill_dropped)
  );

  // issue arbiters
  wire [127:0] weight;
  wire         sel_valid_0;
  wire [3:0]   sel_wave_0;
  wire [15:0]  sel_onehot_0;
  wire         sel_valid_1;
  wire [3:0]   sel_wave_1;
  wire [15:0]  sel_onehot_1;

  ifu_issue_arb u_issue_arb0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .wave_ready (wave_ready_0),
    .weight     (weight[63:0]),
    .fill_block (fill_we_0),
    .hold       (~adv_0),
    .sel_valid  (sel_valid_0),
    .sel_wave   (sel_wave_0),
    .sel_onehot (sel_onehot_0)
  );

  ifu_issue_arb u_issue_arb1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .wave_ready (wave_ready_1),
    .weight     (weight[127:64]),
    .fill_block (fill_we_1),
    .hold       (~adv_1),
    .sel_valid  (sel_valid_1),
    .sel_wave   (sel_wave_1),
    .sel_onehot (sel_onehot_1)
  );

  // fetch buffers
  wire [44:0]  b_pc_0;
  wire [255:0] bundle_0;
  wire         b_prs_l_0;
  wire         b_prs_l1_0;
  wire         b_err_l_0;
  wire         b_err_l1_0;
  wire [44:0]  b_pc_1;
  wire [255:0] bundle_1;
  wire         b_prs_l_1;
  wire         b_prs_l1_1;
  wire         b_err_l_1;
  wire         b_err_l1_1;

  ifu_fetch_buffer u_fetch_buffer0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .sel_valid  (sel_valid_0),
    .sel_wave   (sel_wave_0),
    .sel_onehot (sel_onehot_0),
    .pc         (pc_0),
    .prs_l      (prs_l_0),
    .prs_l1     (prs_l1_0),
    .err_l      (err_l_0),
    .err_l1     (err_l1_0),
    .fill_we    (fill_we_0),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .adv        (adv_0),
    .r1_valid   (r1_valid_0),
    .r1_wave    (r1_wave_0),
    .b_valid    (b_valid_0),
    .b_wave     (b_wave_0),
    .b_pc       (b_pc_0),
    .bundle     (bundle_0),
    .b_prs_l    (b_prs_l_0),
    .b_prs_l1   (b_prs_l1_0),
    .b_err_l    (b_err_l_0),
    .b_err_l1   (b_err_l1_0)
  );

  ifu_fetch_buffer u_fetch_buffer1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .sel_valid  (sel_valid_1),
    .sel_wave   (sel_wave_1),
    .sel_onehot (sel_onehot_1),
    .pc         (pc_1),
    .prs_l      (prs_l_1),
    .prs_l1     (prs_l1_1),
    .err_l      (err_l_1),
    .err_l1     (err_l1_1),
    .fill_we    (fill_we_1),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .adv        (adv_1),
    .r1_valid   (r1_valid_1),
    .r1_wave    (r1_wave_1),
    .b_valid    (b_valid_1),
    .b_wave     (b_wave_1),
    .b_pc       (b_pc_1),
    .bundle     (bundle_1),
    .b_prs_l    (b_prs_l_1),
    .b_prs_l1   (b_prs_l1_1),
    .b_err_l    (b_err_l_1),
    .b_err_l1   (b_err_l1_1)
  );

  // decode and literal stores
  wire         stall_0;
  wire         stall_1;

  wire         alloc_valid_0;
  wire [3:0]   alloc_wave_0;
  wire [2:0]   alloc_count_0;
  wire         alloc_ok_0;
  wire [19:0]  alloc_ptr_0;
  wire         lit_wr_valid_0;
  wire [3:0]   lit_wr_wave_0;
  wire [19:0]  lit_wr_ptr_0;
  wire [2:0]   lit_wr_count_0;
  wire [127:0] lit_wr_data_0;
  wire         alloc_valid_1;
  wire [3:0]   alloc_wave_1;
  wire [2:0]   alloc_count_1;
  wire         alloc_ok_1;
  wire [19:0]  alloc_ptr_1;
  wire         lit_wr_valid_1;
  wire [3:0]   lit_wr_wave_1;
  wire [19:0]  lit_wr_ptr_1;
  wire [2:0]   lit_wr_count_1;
  wire [127:0] lit_wr_data_1;

  wire         s_valid_0;
  wire [255:0] s_slot_data_0;
  wire [11:0]  s_demand_0;
  wire [11:0]  s_first_slot_0;
  wire [11:0]  s_second_slot_0;
  wire         s_valid_1;
  wire [255:0] s_slot_data_1;
  wire [11:0]  s_demand_1;
  wire [11:0]  s_first_slot_1;
  wire [11:0]  s_second_slot_1;

  // each decode reports a faulting bundle once, in its first cycle in S2
  wire         decode_fault_0;
  wire [4:0]   decode_fault_wave_0;
  wire         decode_fault_1;
  wire [4:0]   decode_fault_wave_1;
  wire [31:0]  fault_set_0 = {31'd0, decode_fault_0} << decode_fault_wave_0;
  wire [31:0]  fault_set_1 = {31'd0, decode_fault_1} << decode_fault_wave_1;

  assign fault_set = fault_set_0 | fault_set_1;

  ifu_decode #(
    .PORT (0)
  ) u_decode0 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .b_valid       (b_valid_0),
    .b_wave        (b_wave_0),
    .b_pc          (b_pc_0),
    .bundle        (bundle_0),
    .b_prs_l       (b_prs_l_0),
    .b_prs_l1      (b_prs_l1_0),
    .b_err_l       (b_err_l_0),
    .b_err_l1      (b_err_l1_0),
    .stall         (stall_0),
    .adv           (adv_0),
    .wb_valid      (wb_valid_0),
    .wb_wave       (wb_wave_0),
    .wb_kind       (wb_kind_0),
    .wb_pc         (wb_pc_0),
    .wb_wait_next  (wb_wait_next_0),
    .fault_set     (decode_fault_0),
    .fault_wave    (decode_fault_wave_0),
    .alloc_valid   (alloc_valid_0),
    .alloc_wave    (alloc_wave_0),
    .alloc_count   (alloc_count_0),
    .alloc_ok      (alloc_ok_0),
    .alloc_ptr     (alloc_ptr_0),
    .wr_valid      (lit_wr_valid_0),
    .wr_wave       (lit_wr_wave_0),
    .wr_ptr        (lit_wr_ptr_0),
    .wr_count      (lit_wr_count_0),
    .wr_data       (lit_wr_data_0),
    .r3_valid      (r3_valid_0),
    .r3_wave       (r3_wave_0),
    .r4_valid      (r4_valid_0),
    .r4_wave       (r4_wave_0),
    .s_valid       (s_valid_0),
    .s_slot_data   (s_slot_data_0),
    .s_demand      (s_demand_0),
    .s_first_slot  (s_first_slot_0),
    .s_second_slot (s_second_slot_0)
  );

  ifu_decode #(
    .PORT (1)
  ) u_decode1 (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .b_valid       (b_valid_1),
    .b_wave        (b_wave_1),
    .b_pc          (b_pc_1),
    .bundle        (bundle_1),
    .b_prs_l       (b_prs_l_1),
    .b_prs_l1      (b_prs_l1_1),
    .b_err_l       (b_err_l_1),
    .b_err_l1      (b_err_l1_1),
    .stall         (stall_1),
    .adv           (adv_1),
    .wb_valid      (wb_valid_1),
    .wb_wave       (wb_wave_1),
    .wb_kind       (wb_kind_1),
    .wb_pc         (wb_pc_1),
    .wb_wait_next  (wb_wait_next_1),
    .fault_set     (decode_fault_1),
    .fault_wave    (decode_fault_wave_1),
    .alloc_valid   (alloc_valid_1),
    .alloc_wave    (alloc_wave_1),
    .alloc_count   (alloc_count_1),
    .alloc_ok      (alloc_ok_1),
    .alloc_ptr     (alloc_ptr_1),
    .wr_valid      (lit_wr_valid_1),
    .wr_wave       (lit_wr_wave_1),
    .wr_ptr        (lit_wr_ptr_1),
    .wr_count      (lit_wr_count_1),
    .wr_data       (lit_wr_data_1),
    .r3_valid      (r3_valid_1),
    .r3_wave       (r3_wave_1),
    .r4_valid      (r4_valid_1),
    .r4_wave       (r4_wave_1),
    .s_valid       (s_valid_1),
    .s_slot_data   (s_slot_data_1),
    .s_demand      (s_demand_1),
    .s_first_slot  (s_first_slot_1),
    .s_second_slot (s_second_slot_1)
  );

  ifu_literal_store u_literal_store0 (
    .clk             (core_clk),
    .rst             (core_rst),
    .alloc_valid     (alloc_valid_0),
    .alloc_wave      (alloc_wave_0),
    .alloc_count     (alloc_count_0),
    .s3_valid        (r3_valid_0),
    .s3_advance      (adv_0),
    .s2_wave         (b_wave_0),
    .alloc_ok        (alloc_ok_0),
    .alloc_ptr       (alloc_ptr_0),
    .wr_valid        (lit_wr_valid_0),
    .wr_wave         (lit_wr_wave_0),
    .wr_ptr          (lit_wr_ptr_0),
    .wr_count        (lit_wr_count_0),
    .wr_data         (lit_wr_data_0),
    .lit_req_valid   (lit0_req_valid),
    .lit_req_wave    (lit0_req_wave),
    .lit_req_ptr     (lit0_req_ptr),
    .lit_req_release (lit0_req_release),
    .lit_req_ready   (lit0_req_ready_q),
    .lit_resp_valid  (lit0_resp_valid_q),
    .lit_resp_data   (lit0_resp_data),
    .lit_resp_ready  (lit0_resp_ready)
  );

  ifu_literal_store u_literal_store1 (
    .clk             (core_clk),
    .rst             (core_rst),
    .alloc_valid     (alloc_valid_1),
    .alloc_wave      (alloc_wave_1),
    .alloc_count     (alloc_count_1),
    .s3_valid        (r3_valid_1),
    .s3_advance      (adv_1),
    .s2_wave         (b_wave_1),
    .alloc_ok        (alloc_ok_1),
    .alloc_ptr       (alloc_ptr_1),
    .wr_valid        (lit_wr_valid_1),
    .wr_wave         (lit_wr_wave_1),
    .wr_ptr          (lit_wr_ptr_1),
    .wr_count        (lit_wr_count_1),
    .wr_data         (lit_wr_data_1),
    .lit_req_valid   (lit1_req_valid),
    .lit_req_wave    (lit1_req_wave),
    .lit_req_ptr     (lit1_req_ptr),
    .lit_req_release (lit1_req_release),
    .lit_req_ready   (lit1_req_ready_q),
    .lit_resp_valid  (lit1_resp_valid_q),
    .lit_resp_data   (lit1_resp_data),
    .lit_resp_ready  (lit1_resp_ready)
  );

  // steering
  wire [5:0]   free1;
  wire [5:0]   free2;
  wire [5:0]   at_thresh;
  wire [11:0]  queue_wr_valid;
  wire [767:0] queue_wr_data;
  wire [11:0]  acc_count;
  wire         status_stall_0;
  wire         status_stall_1;
  wire [11:0]  status_acc_count;

  ifu_steer u_steer (
    .clk            (core_clk),
    .rst            (core_rst),
    .s0_valid       (s_valid_0),
    .s0_slot_data   (s_slot_data_0),
    .s0_demand      (s_demand_0),
    .s0_first_slot  (s_first_slot_0),
    .s0_second_slot (s_second_slot_0),
    .s1_valid       (s_valid_1),
    .s1_slot_data   (s_slot_data_1),
    .s1_demand      (s_demand_1),
    .s1_first_slot  (s_first_slot_1),
    .s1_second_slot (s_second_slot_1),
    .free1          (free1),
    .free2          (free2),
    .stall0         (stall_0),
    .stall1         (stall_1),
    .wr_valid       (queue_wr_valid),
    .wr_data        (queue_wr_data),
    .acc_count      (acc_count),
    .status_stall0  (status_stall_0),
    .status_stall1  (status_stall_1),
    .status_acc_count (status_acc_count)
  );

  // unit queues, index order valu0 valu1 sfu tex salu exp
  wire [29:0]  thresh;

  ifu_unit_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_valu0 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (queue_wr_valid[1:0]),
    .wr_data   (queue_wr_data[127:0]),
    .acc_count (acc_count[1:0]),
    .thresh    (thresh[4:0]),
    .free1     (free1[0]),
    .free2     (free2[0]),
    .at_thresh (at_thresh[0]),
    .q_valid   (q_valu0_valid_q),
    .q_data    (q_valu0_data),
    .q_ready   (q_valu0_ready)
  );

  ifu_unit_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_valu1 (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (queue_wr_valid[3:2]),
    .wr_data   (queue_wr_data[255:128]),
    .acc_count (acc_count[3:2]),
    .thresh    (thresh[9:5]),
    .free1     (free1[1]),
    .free2     (free2[1]),
    .at_thresh (at_thresh[1]),
    .q_valid   (q_valu1_valid_q),
    .q_data    (q_valu1_data),
    .q_ready   (q_valu1_ready)
  );

  ifu_unit_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_sfu (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (queue_wr_valid[5:4]),
    .wr_data   (queue_wr_data[383:256]),
    .acc_count (acc_count[5:4]),
    .thresh    (thresh[14:10]),
    .free1     (free1[2]),
    .free2     (free2[2]),
    .at_thresh (at_thresh[2]),
    .q_valid   (q_sfu_valid_q),
    .q_data    (q_sfu_data),
    .q_ready   (q_sfu_ready)
  );

  ifu_unit_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_tex (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (queue_wr_valid[7:6]),
    .wr_data   (queue_wr_data[511:384]),
    .acc_count (acc_count[7:6]),
    .thresh    (thresh[19:15]),
    .free1     (free1[3]),
    .free2     (free2[3]),
    .at_thresh (at_thresh[3]),
    .q_valid   (q_tex_valid_q),
    .q_data    (q_tex_data),
    .q_ready   (q_tex_ready)
  );

  ifu_unit_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_salu (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (queue_wr_valid[9:8]),
    .wr_data   (queue_wr_data[639:512]),
    .acc_count (acc_count[9:8]),
    .thresh    (thresh[24:20]),
    .free1     (free1[4]),
    .free2     (free2[4]),
    .at_thresh (at_thresh[4]),
    .q_valid   (q_salu_valid_q),
    .q_data    (q_salu_data),
    .q_ready   (q_salu_ready)
  );

  ifu_unit_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue_exp (
    .clk       (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_valid  (queue_wr_valid[11:10]),
    .wr_data   (queue_wr_data[767:640]),
    .acc_count (acc_count[11:10]),
    .thresh    (thresh[29:25]),
    .free1     (free1[5]),
    .free2     (free2[5]),
    .at_thresh (at_thresh[5]),
    .q_valid   (q_exp_valid_q),
    .q_data    (q_exp_data),
    .q_ready   (q_exp_ready)
  );

  // control registers
  ifu_csr #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_csr (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready_q),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid_q),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready_q),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid_q),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .weight        (weight),
    .thresh        (thresh),
    .fault_set     (fault_set),
    .fill_dropped  (fill_dropped),
    .acc_count     (status_acc_count),
    .at_thresh     (at_thresh),
    .r4_load0      (~status_stall_0 | core_rst),
    .r4_load1      (~status_stall_1 | core_rst)
  );

endmodule
