module ifu_unit_queue #(
  parameter QUEUE_DEPTH = 24
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [1:0]   wr_valid,
  input  wire [127:0] wr_data,
  input  wire [1:0]   acc_count,
  input  wire [4:0]   thresh,
  output reg          free1,
  output reg          free2,
  output reg          at_thresh,
  output reg          q_valid,
  output reg  [63:0]  q_data,
  input  wire         q_ready
);

  // the head register is one entry, the rest form a ring
  localparam integer BODY = QUEUE_DEPTH - 1;
  localparam [31:0] LAST_INDEX = BODY - 1;
  localparam [4:0] LAST = LAST_INDEX[4:0];

  reg  [4:0] write_ptr;
  reg  [4:0] read_ptr;
  reg  [4:0] body_count;

  // ring pointers
  wire [4:0] write_ptr_plus1 = (write_ptr == LAST) ? 5'd0 : write_ptr + 5'd1;
  wire [4:0] write_ptr_plus2 = (write_ptr_plus1 == LAST) ? 5'd0 : write_ptr_plus1 + 5'd1;
  wire [4:0] read_ptr_plus1 = (read_ptr == LAST) ? 5'd0 : read_ptr + 5'd1;

  // body entries
  // both writes always land in the ring, also when the first one goes on to
  // the head, so that no entry enable depends on q_ready
  wire [63:0] body_data [0:BODY-1];

  genvar e;
  generate
    for (e = 0; e < BODY; e = e + 1) begin : g_entry
      wire       load0 = wr_valid[0] && write_ptr == e;
      wire       load1 = wr_valid[1] && write_ptr_plus1 == e;
      wire       entry_clk;
      reg [63:0] entry;

      ifu_clock_gate u_gate (
        .clk        (clk),
        .enable     (load0 | load1 | rst),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= load0 ? wr_data[63:0] : wr_data[127:64];
      end

      assign body_data[e] = entry;
    end
  endgenerate

  // head advance
  // q_ready arrives late, so every register that a pop changes takes it only
  // as the select of its last 2:1 multiplexer. Both arms are computed from
  // flops with the reset folded in, and they are kept as nets because
  // synthesis otherwise merges q_ready back into the count and pointer logic.
  wire        body_empty = body_count == 5'd0;
  wire        source_valid = !body_empty || wr_valid[0];
  wire        out_of_reset = !rst;
  reg  [63:0] body_head;
  integer k;

  always @* begin
    body_head = body_data[0];
    for (k = 1; k < BODY; k = k + 1) begin
      if (read_ptr == k[4:0]) begin
        body_head = body_data[k];
      end
    end
  end

  wire [63:0] head_next = body_empty ? wr_data[63:0] : body_head;
  wire        head_clk;

  // head load, ready and not ready
  (* keep *) wire head_load_ready = source_valid || rst;
  (* keep *) wire head_load_held = (!q_valid && source_valid) || rst;

  ifu_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (q_ready ? head_load_ready : head_load_held),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always @(posedge head_clk) begin
    q_data <= head_next;
  end

  // head valid and ring read side
  wire [1:0]  write_count = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]};
  wire [4:0]  count_hold = body_count + {3'd0, write_count};
  wire [4:0]  count_take = source_valid ? count_hold - 5'd1 : count_hold;
  wire [4:0]  read_ptr_take = source_valid ? read_ptr_plus1 : read_ptr;

  (* keep *) wire       valid_ready = out_of_reset && source_valid;
  (* keep *) wire       valid_held = out_of_reset && (q_valid || source_valid);
  (* keep *) wire [4:0] read_ptr_ready = {5{out_of_reset}} & read_ptr_take;
  (* keep *) wire [4:0] read_ptr_held = {5{out_of_reset}} & (q_valid ? read_ptr : read_ptr_take);
  (* keep *) wire [4:0] count_ready = {5{out_of_reset}} & count_take;
  (* keep *) wire [4:0] count_held = {5{out_of_reset}} & (q_valid ? count_hold : count_take);

  always @(posedge clk) begin
    q_valid <= q_ready ? valid_ready : valid_held;
    read_ptr <= q_ready ? read_ptr_ready : read_ptr_held;
    body_count <= q_ready ? count_ready : count_held;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_ptr <= 5'd0;
    end else if (wr_valid[1]) begin
      write_ptr <= write_ptr_plus2;
    end else if (wr_valid[0]) begin
      write_ptr <= write_ptr_plus1;
    end
  end

  // occupancy against the threshold
  // the count holds every slot accepted into the write-port registers or the
  // queue, less this cycle's pop. The accept count picks among values with
  // and without the pop, and q_ready picks last, as above.
  reg  [5:0] occupancy;
  wire [5:0] limit = {1'b0, thresh};
  wire [5:0] occupancy_less1 = occupancy - 6'd1;
  wire [5:0] occupancy_plus1 = occupancy + 6'd1;
  wire [5:0] occupancy_plus2 = occupancy + 6'd2;
  wire       room0 = occupancy <= limit;
  wire       room1 = occupancy + 6'd1 <= limit;
  wire       room2 = occupancy + 6'd2 <= limit;
  wire       room3 = occupancy + 6'd3 <= limit;
  wire       room4 = occupancy + 6'd4 <= limit;
  wire [5:0] occupancy_mask = {6{out_of_reset}};

  // unit not ready, by accept count
  (* keep *) reg [5:0] occupancy_held;
  (* keep *) reg       free1_held;
  (* keep *) reg       free2_held;
  (* keep *) reg       at_thresh_held;

  always @* begin
    case (acc_count)
      2'd0: begin
        occupancy_held = occupancy & occupancy_mask;
        free1_held = out_of_reset && room1;
        free2_held = out_of_reset && room2;
        at_thresh_held = out_of_reset && !room1;
      end
      2'd1: begin
        occupancy_held = occupancy_plus1 & occupancy_mask;
        free1_held = out_of_reset && room2;
        free2_held = out_of_reset && room3;
        at_thresh_held = out_of_reset && !room2;
      end
      default: begin
        occupancy_held = occupancy_plus2 & occupancy_mask;
        free1_held = out_of_reset && room3;
        free2_held = out_of_reset && room4;
        at_thresh_held = out_of_reset && !room3;
      end
    endcase
  end

  // unit ready, by accept count
  // a ready unit pops only a valid head
  (* keep *) reg [5:0] occupancy_ready;
  (* keep *) reg       free1_ready;
  (* keep *) reg       free2_ready;
  (* keep *) reg       at_thresh_ready;

  always @* begin
    case (acc_count)
      2'd0: begin
        occupancy_ready = (q_valid ? occupancy_less1 : occupancy) & occupancy_mask;
        free1_ready = out_of_reset && (q_valid ? room0 : room1);
        free2_ready = out_of_reset && (q_valid ? room1 : room2);
        at_thresh_ready = out_of_reset && !(q_valid ? room0 : room1);
      end
      2'd1: begin
        occupancy_ready = (q_valid ? occupancy : occupancy_plus1) & occupancy_mask;
        free1_ready = out_of_reset && (q_valid ? room1 : room2);
        free2_ready = out_of_reset && (q_valid ? room2 : room3);
        at_thresh_ready = out_of_reset && !(q_valid ? room1 : room2);
      end
      default: begin
        occupancy_ready = (q_valid ? occupancy_plus1 : occupancy_plus2) & occupancy_mask;
        free1_ready = out_of_reset && (q_valid ? room2 : room3);
        free2_ready = out_of_reset && (q_valid ? room3 : room4);
        at_thresh_ready = out_of_reset && !(q_valid ? room2 : room3);
      end
    endcase
  end

  always @(posedge clk) begin
    occupancy <= q_ready ? occupancy_ready : occupancy_held;
    free1 <= q_ready ? free1_ready : free1_held;
    free2 <= q_ready ? free2_ready : free2_held;
    at_thresh <= q_ready ? at_thresh_ready : at_thresh_held;
  end

endmodule
