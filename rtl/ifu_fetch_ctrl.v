module ifu_fetch_ctrl (
  input clk,
  input rst,
  input scan_en,

  output reg ic_req_valid,
  output reg [42:0] ic_req_addr,
  output reg [10:0] ic_req_tag,
  input ic_req_ready,

  input ic_fill_valid,
  input [42:0] ic_fill_addr,
  input [10:0] ic_fill_tag,
  input [255:0] ic_fill_data,
  input ic_fill_error,
  output reg ic_fill_ready,

  input redir_valid,
  input [4:0] redir_wave,
  input [44:0] redir_pc,
  input [1:0] redir_kind,
  output reg redir_ready,

  output [15:0] wave_ready_0,
  output [15:0] wave_ready_1,
  output [719:0] pc_0,
  output [719:0] pc_1,
  output [15:0] prs_l_0,
  output [15:0] prs_l1_0,
  output [15:0] err_l_0,
  output [15:0] err_l1_0,
  output [15:0] prs_l_1,
  output [15:0] prs_l1_1,
  output [15:0] err_l_1,
  output [15:0] err_l1_1,

  output reg fill_we_0,
  output reg fill_we_1,
  output [6:0] fill_row,
  output [255:0] fill_data,

  input adv_0,
  input r1_valid_0,
  input [3:0] r1_wave_0,
  input r2_valid_0,
  input [3:0] r2_wave_0,
  input r3_valid_0,
  input [3:0] r3_wave_0,
  input r4_valid_0,
  input [3:0] r4_wave_0,
  input adv_1,
  input r1_valid_1,
  input [3:0] r1_wave_1,
  input r2_valid_1,
  input [3:0] r2_wave_1,
  input r3_valid_1,
  input [3:0] r3_wave_1,
  input r4_valid_1,
  input [3:0] r4_wave_1,

  input wb_valid_0,
  input [3:0] wb_wave_0,
  input [1:0] wb_kind_0,
  input [44:0] wb_pc_0,
  input wb_wait_next_0,
  input wb_valid_1,
  input [3:0] wb_wave_1,
  input [1:0] wb_kind_1,
  input [44:0] wb_pc_1,
  input wb_wait_next_1,

  output reg fill_dropped
);

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_RUN = 2'd1;
  localparam [1:0] STATE_PARKED = 2'd2;

  localparam [1:0] REDIRECT_LAUNCH = 2'd0;
  localparam [1:0] REDIRECT_TAKEN = 2'd1;
  localparam [1:0] REDIRECT_NOT_TAKEN = 2'd2;
  localparam [1:0] REDIRECT_STOP = 2'd3;

  localparam [1:0] WB_ADVANCE = 2'd0;
  localparam [1:0] WB_PARK = 2'd1;
  localparam [1:0] WB_FAULT = 2'd2;
  localparam [1:0] WB_DROP = 2'd3;

  function [31:0] lowest_one;
    input [31:0] bits;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < 32; i = i + 1) begin
        lowest_one[i] = bits[i] & ~seen;
        seen = seen | bits[i];
      end
    end
  endfunction

  function [31:0] above_one;
    input [31:0] onehot;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < 32; i = i + 1) begin
        above_one[i] = seen;
        seen = seen | onehot[i];
      end
    end
  endfunction

  // a + 1 == b, with each bit of a ^ b tested against its carry so that no adder
  // stands ahead of the compare
  function group_follows;
    input [39:0] a;
    input [39:0] b;
    integer i;
    reg [39:0] carry;
    begin
      for (i = 0; i < 40; i = i + 1) begin
        carry[i] = &(a | ~((40'd1 << i) - 40'd1));
      end
      group_follows = (a ^ b) == carry;
    end
  endfunction

  // per-wave state seen from outside the wave blocks
  wire [32*45-1:0] pc_all;
  wire [32*43-1:0] top_all;
  wire [32*8-1:0] present_all;
  wire [32*8-1:0] pending_all;
  wire [32*3-1:0] epoch_all;
  wire [31:0] window_all;
  wire [31:0] redirect_busy;
  wire [31:0] clearing;
  wire [31:0] want;
  wire [31:0] ready;
  wire [31:0] prs_l_all;
  wire [31:0] prs_l1_all;
  wire [31:0] err_l_all;
  wire [31:0] err_l1_all;

  // redirect intake, two entries written straight from the port
  reg [1:0] intake_count;
  reg intake_write;
  reg intake_read;
  reg [4:0] intake_wave_0;
  reg [44:0] intake_pc_0;
  reg [1:0] intake_kind_0;
  reg [4:0] intake_wave_1;
  reg [44:0] intake_pc_1;
  reg [1:0] intake_kind_1;

  wire redirect_push = redir_valid & redir_ready;
  wire head_valid = intake_count != 2'd0;
  wire [4:0] head_wave = intake_read ? intake_wave_1 : intake_wave_0;
  wire [44:0] head_pc = intake_read ? intake_pc_1 : intake_pc_0;
  wire [1:0] head_kind = intake_read ? intake_kind_1 : intake_kind_0;
  wire redirect_pop = head_valid & ~redirect_busy[head_wave];
  wire [1:0] intake_count_next = intake_count + {1'b0, redirect_push} - {1'b0, redirect_pop};

  wire intake_clk_0;
  wire intake_clk_1;

  ifu_clock_gate u_intake_gate_0 (
    .clk        (clk),
    .enable     ((redir_ready & ~intake_write) | rst),
    .test_enable(scan_en),
    .gated_clk  (intake_clk_0)
  );

  ifu_clock_gate u_intake_gate_1 (
    .clk        (clk),
    .enable     ((redir_ready & intake_write) | rst),
    .test_enable(scan_en),
    .gated_clk  (intake_clk_1)
  );

  always @(posedge intake_clk_0) begin
    intake_wave_0 <= redir_wave;
    intake_pc_0 <= redir_pc;
    intake_kind_0 <= redir_kind;
  end

  always @(posedge intake_clk_1) begin
    intake_wave_1 <= redir_wave;
    intake_pc_1 <= redir_pc;
    intake_kind_1 <= redir_kind;
  end

  always @(posedge clk) begin
    if (rst) begin
      intake_count <= 2'd0;
      intake_write <= 1'b0;
      intake_read <= 1'b0;
      redir_ready <= 1'b0;
    end else begin
      intake_count <= intake_count_next;
      intake_write <= intake_write ^ redirect_push;
      intake_read <= intake_read ^ redirect_pop;
      redir_ready <= intake_count_next != 2'd2;
    end
  end

  // target line against the window, in the cycle after the redirect moves in
  reg moved_valid;
  reg [4:0] moved_wave;
  reg [42:0] moved_line;
  reg [42:0] moved_top;
  reg moved_held;

  always @(posedge clk) begin
    if (rst) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= redirect_pop;
    end
  end

  // top and the held bits are taken at the move, a cycle ahead of the test. Neither can change
  // at that edge, because a wave makes no request while its redirect heads the intake and
  // nothing is applied while its pending register is empty, and a fill only turns a pending
  // slot into a present one.
  wire [42:0] head_top = top_all[43*head_wave +: 43];
  wire [7:0] head_held = present_all[8*head_wave +: 8] | pending_all[8*head_wave +: 8];

  wire moved_clk;

  ifu_clock_gate u_moved_gate (
    .clk        (clk),
    .enable     (redirect_pop | rst),
    .test_enable(scan_en),
    .gated_clk  (moved_clk)
  );

  always @(posedge moved_clk) begin
    moved_wave <= head_wave;
    moved_line <= head_pc[44:2];
    moved_top <= head_top;
    moved_held <= head_held[head_pc[4:2]];
  end

  wire [2:0] moved_distance = moved_top[2:0] - moved_line[2:0];

  // target within the eight lines up to top, tested as for a fill but without the incrementer
  wire moved_slot_at_or_below = moved_line[2:0] <= moved_top[2:0];
  wire moved_same_group = moved_line[42:3] == moved_top[42:3];
  wire moved_group_below = group_follows(moved_line[42:3], moved_top[42:3]);
  wire moved_in_window = moved_slot_at_or_below ? moved_same_group : moved_group_below;

  // slots below the first line fetched since the window opened are empty and never requested,
  // so a target there reopens the window instead of waiting on it
  wire moved_keep = moved_in_window & moved_held;

  // fill input register
  reg fill_in_valid;
  reg [42:0] fill_in_addr;
  reg [10:0] fill_in_tag;
  reg [31:0] fill_in_select;
  reg fill_in_error;

  always @(posedge clk) begin
    if (rst) begin
      fill_in_valid <= 1'b0;
      ic_fill_ready <= 1'b0;
    end else begin
      fill_in_valid <= ic_fill_valid & ic_fill_ready;
      ic_fill_ready <= 1'b1;
    end
  end

  wire fill_in_clk;

  ifu_clock_gate u_fill_in_gate (
    .clk        (clk),
    .enable     (ic_fill_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (fill_in_clk)
  );

  always @(posedge fill_in_clk) begin
    fill_in_addr <= ic_fill_addr;
    fill_in_tag <= ic_fill_tag;
    fill_in_select <= 32'd1 << ic_fill_tag[7:3];
    fill_in_error <= ic_fill_error;
  end

  // fill write register
  reg fill_write;
  reg [4:0] fill_wave;
  reg [2:0] fill_slot;
  reg fill_error;

  // fill check
  wire [2:0] check_epoch = fill_in_tag[10:8];
  wire [4:0] check_wave = fill_in_tag[7:3];
  wire [2:0] check_slot = fill_in_tag[2:0];

  // the wave's state, picked by the one-hot copy of the tag's wave so that no decode and its
  // wide fan-out stand ahead of the compares
  reg [42:0] check_top;
  reg [7:0] check_pending_row;
  reg [2:0] check_wave_epoch;
  reg check_window;
  reg check_clearing;
  integer k;
  always @(*) begin
    check_top = 43'd0;
    check_pending_row = 8'd0;
    check_wave_epoch = 3'd0;
    check_window = 1'b0;
    check_clearing = 1'b0;
    for (k = 0; k < 32; k = k + 1) begin
      check_top = check_top | (top_all[43*k +: 43] & {43{fill_in_select[k]}});
      check_pending_row = check_pending_row | (pending_all[8*k +: 8] & {8{fill_in_select[k]}});
      check_wave_epoch = check_wave_epoch | (epoch_all[3*k +: 3] & {3{fill_in_select[k]}});
      check_window = check_window | (window_all[k] & fill_in_select[k]);
      check_clearing = check_clearing | (clearing[k] & fill_in_select[k]);
    end
  end

  // window test without a subtractor behind the wave select
  // the line lies in the eight below top when its upper bits equal top's with
  // its slot at or below top's, or equal top's less one with its slot above
  wire [39:0] check_next_group = fill_in_addr[42:3] + 40'd1;
  wire check_slot_at_or_below = fill_in_addr[2:0] <= check_top[2:0];
  wire check_same_group = fill_in_addr[42:3] == check_top[42:3];
  wire check_group_below = check_next_group == check_top[42:3];
  wire check_in_window = check_slot_at_or_below ? check_same_group : check_group_below;

  wire check_written = fill_write & (fill_wave == check_wave) & (fill_slot == check_slot);
  wire check_pending = check_pending_row[check_slot] & ~check_written;
  wire check_epoch_match = check_wave_epoch == check_epoch;
  wire fill_clk;

  ifu_clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_in_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_wave <= check_wave;
    fill_slot <= check_slot;
    fill_error <= fill_in_error;
  end

  // fill data, one gate for each 64-bit word of both stages
  genvar word;
  generate
    for (word = 0; word < 4; word = word + 1) begin : g_fill_word
      reg [63:0] fill_in_word;
      reg [63:0] fill_word;
      wire in_clk;
      wire write_clk;

      ifu_clock_gate u_in_gate (
        .clk        (clk),
        .enable     (ic_fill_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (in_clk)
      );

      ifu_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (fill_in_valid | rst),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
      );

      always @(posedge in_clk) begin
        fill_in_word <= ic_fill_data[64*word +: 64];
      end

      always @(posedge write_clk) begin
        fill_word <= fill_in_word;
      end

      assign fill_data[64*word +: 64] = fill_word;
    end
  endgenerate

  assign fill_row = {fill_wave[3:0], fill_slot};

  // line request arbiter; the grant is registered and the request issues a cycle later.
  // Round-robin order starts after the wave whose request issued last: after the grant
  // itself when it issues now, else after the last issue, which request_mask holds. The
  // grant stays on a wave that still wants a line while the skid entry is full, so no
  // other wave can take its turn when the entry drains.
  reg [31:0] grant;
  reg [31:0] request_mask;
  reg skid_valid;
  reg [42:0] skid_addr;
  reg [10:0] skid_tag;

  wire [31:0] granted = grant & want;
  wire grant_wants = |granted;
  wire issue = grant_wants & ~skid_valid;
  wire grant_hold = grant_wants & skid_valid;
  wire [31:0] contenders = want & ~grant;
  // both searches run beside the issue decision, which only selects between them
  wire [31:0] after_issue = contenders & above_one(grant);
  wire [31:0] after_last = contenders & request_mask;
  wire [31:0] next_after_issue = lowest_one((|after_issue) ? after_issue : contenders);
  wire [31:0] next_after_last = lowest_one((|after_last) ? after_last : contenders);
  wire [31:0] grant_next = grant_hold ? grant : (issue ? next_after_issue : next_after_last);

  reg [42:0] granted_top;
  reg [42:0] granted_line;
  reg [2:0] granted_epoch;
  reg granted_window;
  reg [4:0] granted_wave;
  integer i;
  always @(*) begin
    granted_top = 43'd0;
    granted_line = 43'd0;
    granted_epoch = 3'd0;
    granted_window = 1'b0;
    granted_wave = 5'd0;
    for (i = 0; i < 32; i = i + 1) begin
      granted_top = granted_top | (top_all[43*i +: 43] & {43{grant[i]}});
      granted_line = granted_line | (pc_all[45*i+2 +: 43] & {43{grant[i]}});
      granted_epoch = granted_epoch | (epoch_all[3*i +: 3] & {3{grant[i]}});
      granted_window = granted_window | (window_all[i] & grant[i]);
      granted_wave = granted_wave | (i[4:0] & {5{grant[i]}});
    end
  end

  wire [42:0] request_line = granted_window ? granted_top + 43'd1 : granted_line;
  wire [10:0] request_tag = {granted_epoch, granted_wave, request_line[2:0]};

  // fill check, finished once this cycle's request is known
  // a request issued now for the same slot gives the slot to another line at this edge
  wire check_taken = issue & (granted_wave == check_wave) & (request_line[2:0] == check_slot);
  wire check_ok = check_window & check_pending & check_in_window & check_epoch_match
                  & (check_slot == fill_in_addr[2:0]) & ~check_clearing & ~check_taken;

  always @(posedge clk) begin
    if (rst) begin
      fill_write <= 1'b0;
      fill_we_0 <= 1'b0;
      fill_we_1 <= 1'b0;
      fill_dropped <= 1'b0;
    end else begin
      fill_write <= fill_in_valid & check_ok;
      fill_we_0 <= fill_in_valid & check_ok & ~check_wave[4];
      fill_we_1 <= fill_in_valid & check_ok & check_wave[4];
      fill_dropped <= fill_in_valid & ~check_ok;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      grant <= 32'd0;
    end else begin
      grant <= grant_next;
    end
  end

  // round-robin mask and skid entry, loaded at each issue
  wire issue_clk;

  ifu_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (issue | rst),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always @(posedge issue_clk) begin
    if (rst) begin
      request_mask <= 32'hffffffff;
    end else begin
      request_mask <= above_one(grant);
    end
  end

  // request output register with one skid entry
  wire request_out_free = ~ic_req_valid | ic_req_ready;

  always @(posedge clk) begin
    if (rst) begin
      ic_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (request_out_free) begin
      ic_req_valid <= skid_valid | issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid entry also loads when the request goes straight out, where it is not read, and the
  // output register loads only with a new request, so that its payload holds while it is empty
  always @(posedge issue_clk) begin
    skid_addr <= request_line;
    skid_tag <= request_tag;
  end

  wire request_load = request_out_free & (skid_valid | issue);
  wire request_clk;

  ifu_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_load | rst),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always @(posedge request_clk) begin
    if (skid_valid) begin
      ic_req_addr <= skid_addr;
      ic_req_tag <= skid_tag;
    end else begin
      ic_req_addr <= request_line;
      ic_req_tag <= request_tag;
    end
  end

  // per-wave state
  genvar w;
  generate
    for (w = 0; w < 32; w = w + 1) begin : g_wave
      localparam [4:0] WAVE = w;

      reg [1:0] state;
      reg [44:0] pc;
      reg [42:0] top;
      reg window_valid;
      reg [3:0] distance;
      reg [7:0] present;
      reg [7:0] pending;
      reg [7:0] error;
      reg [2:0] epoch;
      reg wait_next;
      reg redirect_valid;
      reg [1:0] redirect_kind;
      reg [44:0] redirect_pc;
      reg [2:0] redirect_distance;
      reg redirect_keep;
      reg ready_q;
      reg prs_l_q;
      reg prs_l1_q;
      reg err_l_q;
      reg err_l1_q;

      // port side
      wire [3:0] local_wave = WAVE[3:0];
      wire port = WAVE[4];
      wire wb_hit = port ? (wb_valid_1 & (wb_wave_1 == local_wave)) : (wb_valid_0 & (wb_wave_0 == local_wave));
      wire [1:0] wb_kind = port ? wb_kind_1 : wb_kind_0;
      wire [44:0] wb_pc = port ? wb_pc_1 : wb_pc_0;
      wire wb_wait_next = port ? wb_wait_next_1 : wb_wait_next_0;
      wire advance = port ? adv_1 : adv_0;
      wire in_r1 = port ? (r1_valid_1 & (r1_wave_1 == local_wave)) : (r1_valid_0 & (r1_wave_0 == local_wave));
      wire in_r2 = port ? (r2_valid_1 & (r2_wave_1 == local_wave)) : (r2_valid_0 & (r2_wave_0 == local_wave));
      wire in_r3 = port ? (r3_valid_1 & (r3_wave_1 == local_wave)) : (r3_valid_0 & (r3_wave_0 == local_wave));
      wire in_r4 = port ? (r4_valid_1 & (r4_wave_1 == local_wave)) : (r4_valid_0 & (r4_wave_0 == local_wave));
      wire in_flight = in_r1 | in_r2 | in_r3 | in_r4;
      wire in_r2_next = advance ? in_r1 : in_r2;

      // redirect apply, a cycle after the wave is seen with nothing in flight
      reg settled;
      wire apply = redirect_valid & settled;
      wire apply_launch = apply & (redirect_kind == REDIRECT_LAUNCH);
      wire apply_taken = apply & (redirect_kind == REDIRECT_TAKEN);
      wire apply_not_taken = apply & (redirect_kind == REDIRECT_NOT_TAKEN);
      wire apply_stop = apply & (redirect_kind == REDIRECT_STOP);
      wire [2:0] target_slot = redirect_pc[4:2];
      wire keep_window = apply_taken & window_valid & redirect_keep;
      wire clear = apply_launch | (apply_taken & ~keep_window);
      wire jump = apply_launch | apply_taken;

      // write-back from S2
      wire wb_move = wb_hit & ((wb_kind == WB_ADVANCE) | (wb_kind == WB_PARK));
      wire wb_park = wb_hit & ((wb_kind == WB_PARK) | (wb_kind == WB_FAULT));
      wire wb_drop = wb_hit & (wb_kind == WB_DROP);
      wire line_step = wb_move & (wb_pc[2] ^ pc[2]);

      // line request and fill write
      // the grant is one-hot, so the wave's own want and slot stand for the shared issue and
      // request line, and no wave waits on the other 31
      wire request_now = grant[w] & want[w] & ~skid_valid;
      wire [2:0] request_slot = window_valid ? top[2:0] + 3'd1 : pc[4:2];
      wire fill_now = fill_write & (fill_wave == WAVE);
      wire [7:0] request_hit = request_now ? (8'd1 << request_slot) : 8'd0;
      wire [7:0] fill_hit = fill_now ? (8'd1 << fill_slot) : 8'd0;

      // next state
      wire [44:0] pc_next = jump ? redirect_pc : (wb_move ? wb_pc : pc);
      wire window_update = window_valid | request_now;
      wire window_next = ~clear & window_update;
      wire [3:0] distance_requested = window_valid ? distance + 4'd1 : 4'd0;
      wire [3:0] distance_update = request_now ? distance_requested : distance;
      wire [3:0] distance_next = keep_window ? {1'b0, redirect_distance} : distance_update - {3'd0, line_step};
      // a request that takes a slot at the edge its old fill is written wins, so the
      // stale line never shows as present
      wire [7:0] present_filled = present | fill_hit;
      wire [7:0] error_filled = (error & ~fill_hit) | (fill_hit & {8{fill_error}});
      wire [7:0] present_update = present_filled & ~request_hit;
      wire [7:0] error_update = error_filled & ~request_hit;
      wire [7:0] present_next = clear ? 8'd0 : present_update;
      wire [7:0] pending_next = clear ? 8'd0 : ((pending & ~fill_hit) | request_hit);
      wire [7:0] error_next = clear ? 8'd0 : error_update;
      wire wait_next_next = (jump | wb_move) ? 1'b0 : (wait_next | (wb_drop & wb_wait_next));
      wire head_match = head_valid & (intake_read ? (intake_wave_1 == WAVE) : (intake_wave_0 == WAVE));
      wire redirect_load = head_match & ~redirect_valid;
      wire redirect_valid_next = redirect_load | (redirect_valid & ~apply);
      wire moved_hit = moved_valid & (moved_wave == WAVE);

      reg [1:0] state_next;
      always @(*) begin
        state_next = state;
        if (apply_launch) begin
          state_next = STATE_RUN;
        end else if (apply_taken | apply_not_taken) begin
          if (state != STATE_IDLE) begin
            state_next = STATE_RUN;
          end
        end else if (apply_stop) begin
          state_next = STATE_IDLE;
        end else if (wb_park) begin
          state_next = STATE_PARKED;
        end
      end

      // presence of the pc's line and the next one after this edge, worked out for the three
      // outcomes side by side so that the late write-back only picks one
      wire [2:0] slot_0 = pc[4:2];
      wire [2:0] slot_1 = slot_0 + 3'd1;
      wire [2:0] slot_2 = slot_0 + 3'd2;
      wire [3:0] distance_stepped = distance_update - 4'd1;
      wire stay_in_0 = window_update & ~distance_update[3];
      wire stay_in_1 = stay_in_0 & (distance_update != 4'd0);
      wire step_in_0 = window_update & ~distance_stepped[3];
      wire step_in_1 = step_in_0 & (distance_stepped != 4'd0);
      wire [3:0] stay_copy = {stay_in_1 & error_update[slot_1], stay_in_0 & error_update[slot_0],
                              stay_in_1 & present_update[slot_1], stay_in_0 & present_update[slot_0]};
      wire [3:0] step_copy = {step_in_1 & error_update[slot_2], step_in_0 & error_update[slot_1],
                              step_in_1 & present_update[slot_2], step_in_0 & present_update[slot_1]};

      wire [2:0] target_slot_1 = target_slot + 3'd1;
      wire target_in_1 = redirect_distance != 3'd0;
      wire [3:0] jump_copy = {4{keep_window}} & {target_in_1 & error_update[target_slot_1], error_update[target_slot],
                                                 target_in_1 & present_update[target_slot_1], present_update[target_slot]};

      wire [3:0] copy_next = jump ? jump_copy : (line_step ? step_copy : stay_copy);
      wire prs_l_next = copy_next[0];
      wire prs_l1_next = copy_next[1];
      wire ready_next = (state_next == STATE_RUN) & ~head_match & ~(redirect_valid & ~apply) & prs_l_next
                        & (~wait_next_next | prs_l1_next) & ~in_r2_next;

      // clock gates
      // The write-back's kind settles too late for a gate enable, so the state gate opens
      // whenever the wave is in S2 and the next-state logic still holds what does not change.
      wire state_load = wb_hit | apply | request_now | fill_now | moved_hit;
      wire state_clk;
      wire top_clk;
      wire redirect_clk;

      ifu_clock_gate u_state_gate (
        .clk        (clk),
        .enable     (state_load | rst),
        .test_enable(scan_en),
        .gated_clk  (state_clk)
      );

      ifu_clock_gate u_top_gate (
        .clk        (clk),
        .enable     (request_now | rst),
        .test_enable(scan_en),
        .gated_clk  (top_clk)
      );

      ifu_clock_gate u_redirect_gate (
        .clk        (clk),
        .enable     (redirect_load | rst),
        .test_enable(scan_en),
        .gated_clk  (redirect_clk)
      );

      always @(posedge state_clk) begin
        if (rst) begin
          state <= STATE_IDLE;
          window_valid <= 1'b0;
          distance <= 4'd0;
          present <= 8'd0;
          pending <= 8'd0;
          error <= 8'd0;
          epoch <= 3'd0;
          wait_next <= 1'b0;
        end else begin
          state <= state_next;
          window_valid <= window_next;
          distance <= distance_next;
          present <= present_next;
          pending <= pending_next;
          error <= error_next;
          if (clear) begin
            epoch <= epoch + 3'd1;
          end
          wait_next <= wait_next_next;
        end
      end

      always @(posedge state_clk) begin
        pc <= pc_next;
        if (moved_hit) begin
          redirect_distance <= moved_distance;
          redirect_keep <= moved_keep;
        end
      end

      always @(posedge top_clk) begin
        top <= request_line;
      end

      always @(posedge redirect_clk) begin
        redirect_kind <= head_kind;
        redirect_pc <= head_pc;
      end

      always @(posedge clk) begin
        if (rst) begin
          redirect_valid <= 1'b0;
          settled <= 1'b0;
          ready_q <= 1'b0;
          prs_l_q <= 1'b0;
          prs_l1_q <= 1'b0;
          err_l_q <= 1'b0;
          err_l1_q <= 1'b0;
        end else begin
          redirect_valid <= redirect_valid_next;
          settled <= redirect_valid & ~in_flight;
          ready_q <= ready_next;
          prs_l_q <= prs_l_next;
          prs_l1_q <= prs_l1_next;
          err_l_q <= copy_next[2];
          err_l1_q <= copy_next[3];
        end
      end

      // a wave makes requests only while running with no redirect waiting
      wire short_window = (distance == 4'hf) | (distance[3:1] == 3'd0);
      assign want[w] = (state == STATE_RUN) & ~redirect_valid & ~head_match & (~window_valid | short_window);

      assign pc_all[45*w +: 45] = pc;
      assign top_all[43*w +: 43] = top;
      assign present_all[8*w +: 8] = present;
      assign pending_all[8*w +: 8] = pending;
      assign epoch_all[3*w +: 3] = epoch;
      assign window_all[w] = window_valid;
      assign redirect_busy[w] = redirect_valid;
      assign clearing[w] = clear;
      assign ready[w] = ready_q;
      assign prs_l_all[w] = prs_l_q;
      assign prs_l1_all[w] = prs_l1_q;
      assign err_l_all[w] = err_l_q;
      assign err_l1_all[w] = err_l1_q;
    end
  endgenerate

  assign wave_ready_0 = ready[15:0];
  assign wave_ready_1 = ready[31:16];
  assign pc_0 = pc_all[719:0];
  assign pc_1 = pc_all[1439:720];
  assign prs_l_0 = prs_l_all[15:0];
  assign prs_l1_0 = prs_l1_all[15:0];
  assign err_l_0 = err_l_all[15:0];
  assign err_l1_0 = err_l1_all[15:0];
  assign prs_l_1 = prs_l_all[31:16];
  assign prs_l1_1 = prs_l1_all[31:16];
  assign err_l_1 = err_l_all[31:16];
  assign err_l1_1 = err_l1_all[31:16];

endmodule
