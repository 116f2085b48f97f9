module ifu_decode #(
  parameter PORT = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         b_valid,
  input  wire [3:0]   b_wave,
  input  wire [44:0]  b_pc,
  input  wire [255:0] bundle,
  input  wire         b_prs_l,
  input  wire         b_prs_l1,
  input  wire         b_err_l,
  input  wire         b_err_l1,

  input  wire         stall,
  output wire         adv,

  output wire         wb_valid,
  output wire [3:0]   wb_wave,
  output reg  [1:0]   wb_kind,
  output wire [44:0]  wb_pc,
  output reg          wb_wait_next,

  output wire         fault_set,
  output wire [4:0]   fault_wave,

  output wire         alloc_valid,
  output wire [3:0]   alloc_wave,
  output wire [2:0]   alloc_count,
  input  wire         alloc_ok,
  input  wire [19:0]  alloc_ptr,

  output wire         wr_valid,
  output wire [3:0]   wr_wave,
  output wire [19:0]  wr_ptr,
  output wire [2:0]   wr_count,
  output wire [127:0] wr_data,

  output reg          r3_valid,
  output reg  [3:0]   r3_wave,
  output wire         r4_valid,
  output wire [3:0]   r4_wave,

  output reg          s_valid,
  output reg  [255:0] s_slot_data,
  output reg  [11:0]  s_demand,
  output reg  [11:0]  s_first_slot,
  output reg  [11:0]  s_second_slot
);

  localparam PORT_BIT = (PORT == 1) ? 1'b1 : 1'b0;

  localparam [1:0] WB_ADVANCE = 2'd0;
  localparam [1:0] WB_PARK = 2'd1;
  localparam [1:0] WB_FAULT = 2'd2;
  localparam [1:0] WB_DROP = 2'd3;

  localparam [1:0] FAULT_TEMPLATE = 2'd1;
  localparam [1:0] FAULT_FILL = 2'd2;

  localparam [2:0] QUEUE_SALU = 3'd4;

  integer i;
  integer j;
  integer q;

  // template fields
  wire [15:0] template = bundle[15:0];
  reg  [2:0]  code [0:3];
  reg  [3:0]  used;
  reg  [3:0]  literal;
  reg  [3:0]  branch_slot;
  reg  [2:0]  slot_count;
  reg  [2:0]  literal_count;
  reg  [1:0]  literal_index [0:3];

  always @* begin
    slot_count = 3'd0;
    literal_count = 3'd0;
    for (i = 0; i < 4; i = i + 1) begin
      code[i] = template[4*i +: 3];
      used[i] = code[i] != 3'd0;
      literal[i] = template[4*i + 3];
      branch_slot[i] = code[i] == 3'd5 && bundle[32*i + 63];
      literal_index[i] = literal_count[1:0];
      slot_count = slot_count + {2'd0, used[i]};
      literal_count = literal_count + {2'd0, used[i] && literal[i]};
    end
  end

  // template checks
  reg       code_reserved;
  reg       not_packed;
  reg       literal_on_empty;
  reg       queue_overfull;
  reg [2:0] queue_slots;

  always @* begin
    code_reserved = 1'b0;
    not_packed = 1'b0;
    literal_on_empty = 1'b0;
    queue_overfull = 1'b0;
    for (i = 0; i < 4; i = i + 1) begin
      if (code[i] == 3'd7) begin
        code_reserved = 1'b1;
      end
      if (literal[i] && !used[i]) begin
        literal_on_empty = 1'b1;
      end
    end
    for (i = 1; i < 4; i = i + 1) begin
      if (used[i] && !used[i - 1]) begin
        not_packed = 1'b1;
      end
    end
    for (q = 1; q < 7; q = q + 1) begin
      queue_slots = 3'd0;
      for (i = 0; i < 4; i = i + 1) begin
        queue_slots = queue_slots + {2'd0, code[i] == q[2:0]};
      end
      if (queue_slots > 3'd2) begin
        queue_overfull = 1'b1;
      end
    end
  end

  wire       too_long = slot_count == 3'd4 && literal_count == 3'd4;
  wire       malformed = code_reserved || not_packed || literal_on_empty || slot_count == 3'd0 || queue_overfull || too_long;
  wire [3:0] parcels = 4'd1 + {1'b0, slot_count} + {1'b0, literal_count};
  wire [2:0] length = parcels[3:1] + {2'd0, parcels[0]};
  wire [3:0] reach = {2'd0, b_pc[1:0]} + {1'b0, length};
  wire       crosses = reach > 4'd4;

  // outcome
  // the template word always lies in the first line, so that line is checked
  // before the template, and the second line only once the length is known
  reg       drop;
  reg       fault;
  reg [1:0] fault_kind;

  always @* begin
    drop = 1'b0;
    fault = 1'b0;
    fault_kind = FAULT_TEMPLATE;
    wb_wait_next = 1'b0;
    wb_kind = WB_ADVANCE;
    if (!b_prs_l) begin
      drop = 1'b1;
      wb_kind = WB_DROP;
    end else if (b_err_l) begin
      fault = 1'b1;
      fault_kind = FAULT_FILL;
      wb_kind = WB_FAULT;
    end else if (malformed) begin
      fault = 1'b1;
      wb_kind = WB_FAULT;
    end else if (crosses && !b_prs_l1) begin
      drop = 1'b1;
      wb_wait_next = 1'b1;
      wb_kind = WB_DROP;
    end else if (crosses && b_err_l1) begin
      fault = 1'b1;
      fault_kind = FAULT_FILL;
      wb_kind = WB_FAULT;
    end else if (|branch_slot) begin
      wb_kind = WB_PARK;
    end
  end

  // write-back to fetch control
  assign wb_valid = b_valid;
  assign wb_wave = b_wave;
  assign wb_pc = b_pc + {42'd0, length};

  // a held bundle register repeats the same fault, so it is reported once
  reg fresh;

  always @(posedge clk) begin
    fresh <= adv;
  end

  assign fault_set = b_valid && fault && fresh;
  assign fault_wave = {PORT_BIT, b_wave};

  // parsed bundle for R3
  // parcel 8 is reached only by a malformed length
  wire [287:0] padded = {32'd0, bundle};
  reg [3:0]   parse_used;
  reg [11:0]  parse_queue;
  reg [3:0]   parse_literal;
  reg [7:0]   parse_index;
  reg [3:0]   parse_last;
  reg [127:0] parse_instruction;
  reg [127:0] parse_literal_data;
  reg [2:0]   parse_literal_count;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      parse_queue[3*i +: 3] = code[i] - 3'd1;
      parse_index[2*i +: 2] = literal_index[i];
      parse_last[i] = slot_count == i[2:0] + 3'd1;
      parse_instruction[32*i +: 32] = bundle[32*i + 32 +: 32];
    end
    for (j = 0; j < 4; j = j + 1) begin
      case (slot_count)
        3'd1: parse_literal_data[32*j +: 32] = padded[32*j + 64 +: 32];
        3'd2: parse_literal_data[32*j +: 32] = padded[32*j + 96 +: 32];
        3'd3: parse_literal_data[32*j +: 32] = padded[32*j + 128 +: 32];
        default: parse_literal_data[32*j +: 32] = padded[32*j + 160 +: 32];
      endcase
    end
    parse_used = used;
    parse_literal = literal;
    parse_literal_count = literal_count;
    if (fault) begin
      parse_used = 4'b0001;
      parse_queue[2:0] = QUEUE_SALU;
      parse_literal = 4'b0000;
      parse_last = 4'b0001;
      parse_instruction[31:0] = {14'd0, fault_kind, template};
      parse_literal_count = 3'd0;
    end
  end

  // R3
  reg  [15:0]  r3_pc;
  reg  [3:0]   r3_used;
  reg  [11:0]  r3_queue;
  reg  [3:0]   r3_literal;
  reg  [7:0]   r3_index;
  reg  [3:0]   r3_last;
  reg          r3_fault;
  reg  [127:0] r3_instruction;
  reg  [127:0] r3_literal_data;
  reg  [2:0]   r3_literal_count;
  wire         r3_clk;

  ifu_clock_gate u_r3_gate (
    .clk        (clk),
    .enable     (adv | rst),
    .test_enable(scan_en),
    .gated_clk  (r3_clk)
  );

  always @(posedge r3_clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= b_valid && !drop;
    end
    r3_wave <= b_wave;
    r3_pc <= b_pc[15:0];
    r3_used <= parse_used;
    r3_queue <= parse_queue;
    r3_literal <= parse_literal;
    r3_index <= parse_index;
    r3_last <= parse_last;
    r3_fault <= fault;
    r3_instruction <= parse_instruction;
    r3_literal_data <= parse_literal_data;
    r3_literal_count <= parse_literal_count;
  end

  // literal allocation, once per bundle
  // the allocated flag and pointers sit outside the R3 and R4 gates, so a
  // bundle held by the accept keeps the entries it already has
  reg         allocated;
  reg  [19:0] held_ptr;

  wire        needs_literals = r3_valid && r3_literal_count != 3'd0;
  wire        literal_wait = alloc_valid && !alloc_ok;
  wire [19:0] literal_ptr = allocated ? held_ptr : alloc_ptr;

  assign alloc_valid = needs_literals && !allocated;
  assign alloc_wave = r3_wave;
  assign alloc_count = r3_literal_count;
  assign adv = !stall && !literal_wait;

  always @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
    end else if (adv) begin
      allocated <= 1'b0;
    end else if (alloc_valid && alloc_ok) begin
      allocated <= 1'b1;
    end
  end

  // alloc_ok settles too late for a gate enable, so the gate opens on every request
  wire held_clk;

  ifu_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (alloc_valid | rst),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always @(posedge held_clk) begin
    if (alloc_valid && alloc_ok) begin
      held_ptr <= alloc_ptr;
    end
  end

  assign wr_valid = alloc_valid && alloc_ok;
  assign wr_wave = r3_wave;
  assign wr_ptr = alloc_ptr;
  assign wr_count = r3_literal_count;
  assign wr_data = r3_literal_data;

  // slot entries
  reg [255:0] slot_data;
  reg [4:0]   slot_ptr;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      slot_ptr = r3_literal[i] ? literal_ptr[5*r3_index[2*i +: 2] +: 5] : 5'd0;
      slot_data[64*i +: 64] = {r3_pc, i[1:0], r3_last[i], i == 0, r3_fault && i == 0,
                               r3_literal[i], slot_ptr, PORT_BIT, r3_wave, r3_instruction[32*i +: 32]};
    end
  end

  // demand and crossbar choice per queue
  wire       r4_load = r3_valid && !literal_wait;
  reg [11:0] demand;
  reg [11:0] first_slot;
  reg [11:0] second_slot;
  reg [3:0]  queue_hit;
  reg [1:0]  hit_count;

  always @* begin
    for (q = 0; q < 6; q = q + 1) begin
      hit_count = 2'd0;
      first_slot[2*q +: 2] = 2'd0;
      second_slot[2*q +: 2] = 2'd0;
      for (i = 0; i < 4; i = i + 1) begin
        queue_hit[i] = r3_used[i] && r3_queue[3*i +: 3] == q[2:0];
      end
      for (i = 3; i >= 0; i = i - 1) begin
        if (queue_hit[i]) begin
          second_slot[2*q +: 2] = first_slot[2*q +: 2];
          first_slot[2*q +: 2] = i[1:0];
          hit_count = hit_count + 2'd1;
        end
      end
      demand[2*q +: 2] = r4_load ? hit_count : 2'd0;
    end
  end

  // R4
  wire r4_clk;

  ifu_clock_gate u_r4_gate (
    .clk        (clk),
    .enable     (!stall | rst),
    .test_enable(scan_en),
    .gated_clk  (r4_clk)
  );

  always @(posedge r4_clk) begin
    if (rst) begin
      s_valid <= 1'b0;
      s_demand <= 12'd0;
    end else begin
      s_valid <= r4_load;
      s_demand <= demand;
    end
    s_slot_data <= slot_data;
    s_first_slot <= first_slot;
    s_second_slot <= second_slot;
  end

  assign r4_valid = s_valid;
  assign r4_wave = s_slot_data[35:32];

endmodule
