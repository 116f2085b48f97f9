module ifu_fetch_buffer (
  input clk,
  input rst,
  input scan_en,

  input [15:0] wave_ready,
  input sel_valid,
  input [3:0] sel_wave,
  input [15:0] sel_onehot,
  input [719:0] pc,
  input [15:0] prs_l,
  input [15:0] prs_l1,
  input [15:0] err_l,
  input [15:0] err_l1,

  input fill_we,
  input [6:0] fill_row,
  input [255:0] fill_data,

  input adv,

  output reg r1_valid,
  output reg [3:0] r1_wave,

  output reg b_valid,
  output reg [3:0] b_wave,
  output reg [44:0] b_pc,
  output reg [255:0] bundle,
  output reg b_prs_l,
  output reg b_prs_l1,
  output reg b_err_l,
  output reg b_err_l1
);

  // row slot of each macro per wave; words before the start offset come from the next line
  wire [11:0] wave_slots [0:15];
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : g_slot
      wire [1:0] offset = pc[45*w+1:45*w];
      wire [2:0] line_slot = pc[45*w+4:45*w+2];
      wire [2:0] next_slot = line_slot + 3'd1;
      assign wave_slots[w][2:0] = (offset != 2'd0) ? next_slot : line_slot;
      assign wave_slots[w][5:3] = (offset > 2'd1) ? next_slot : line_slot;
      assign wave_slots[w][8:6] = (offset > 2'd2) ? next_slot : line_slot;
      assign wave_slots[w][11:9] = line_slot;
    end
  endgenerate

  // select the chosen wave's rows, pc and presence copies
  reg [11:0] sel_slots;
  reg [44:0] sel_pc;
  reg [3:0] sel_presence;
  integer i;
  always @(*) begin
    sel_slots = 12'd0;
    sel_pc = 45'd0;
    sel_presence = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      sel_slots = sel_slots | (wave_slots[i] & {12{sel_onehot[i]}});
      sel_pc = sel_pc | (pc[45*i +: 45] & {45{sel_onehot[i]}});
      sel_presence = sel_presence | ({err_l1[i], err_l[i], prs_l1[i], prs_l[i]} & {4{sel_onehot[i]}});
    end
  end

  // macros, fill write wins over the read
  // the clock gates open on any ready wave rather than on the pick, which settles too late
  // for a gate's enable. the macros hold no reset state, so the gates leave rst out
  wire [255:0] read_words;
  wire macro_enable = fill_we | sel_valid;
  wire macro_clock_enable = fill_we | (|wave_ready);
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      wire [6:0] row = fill_we ? fill_row : {sel_wave, sel_slots[3*m+2:3*m]};
      wire macro_clk;

      ifu_clock_gate u_sram_gate (
        .clk(clk),
        .enable(macro_clock_enable),
        .test_enable(scan_en),
        .gated_clk(macro_clk)
      );

      ifu_sram_sp u_sram (
        .clk(macro_clk),
        .ce(macro_enable),
        .we(fill_we),
        .addr(row),
        .wdata(fill_data[64*m+63:64*m]),
        .rdata(read_words[64*m+63:64*m])
      );

      clock_check: assert property (@(posedge clk) disable iff (rst) macro_enable |-> macro_clock_enable);
    end
  endgenerate

  // R1
  wire r1_clk;
  ifu_clock_gate u_r1_gate (
    .clk(clk),
    .enable(sel_valid | rst),
    .test_enable(scan_en),
    .gated_clk(r1_clk)
  );

  reg [44:0] r1_pc;
  reg [3:0] r1_presence;

  always @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= sel_valid & ~fill_we;
    end
  end

  always @(posedge r1_clk) begin
    r1_wave <= sel_wave;
    r1_pc <= sel_pc;
    r1_presence <= sel_presence;
  end

  // rotate so that the word at the pc is word 0
  reg [255:0] rotated;
  always @(*) begin
    case (r1_pc[1:0])
      2'd0: rotated = read_words;
      2'd1: rotated = {read_words[63:0], read_words[255:64]};
      2'd2: rotated = {read_words[127:0], read_words[255:128]};
      default: rotated = {read_words[191:0], read_words[255:192]};
    endcase
  end

  // R2
  wire r2_clk;
  ifu_clock_gate u_r2_gate (
    .clk(clk),
    .enable((adv & r1_valid) | rst),
    .test_enable(scan_en),
    .gated_clk(r2_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (adv) begin
      b_valid <= r1_valid;
    end
  end

  always @(posedge r2_clk) begin
    bundle <= rotated;
    b_wave <= r1_wave;
    b_pc <= r1_pc;
    b_prs_l <= r1_presence[0];
    b_prs_l1 <= r1_presence[1];
    b_err_l <= r1_presence[2];
    b_err_l1 <= r1_presence[3];
  end

endmodule
