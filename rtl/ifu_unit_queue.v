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
  // q_ready arrives late, so it only picks between the precomputed hold and
  // advance values of the head, its valid bit and the ring read side
  wire        body_empty = body_count == 5'd0;
  wire        source_valid = !body_empty || wr_valid[0];
  wire        head_take = !q_valid || q_ready;
  wire        head_load = head_take && source_valid;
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
  wire [1:0]  write_count = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]};
  wire [4:0]  count_hold = body_count + {3'd0, write_count};
  wire [4:0]  count_take = count_hold - {4'd0, source_valid};
  wire        head_clk;

  ifu_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load | rst),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always @(posedge head_clk) begin
    q_data <= head_next;
  end

  always @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
      read_ptr <= 5'd0;
      write_ptr <= 5'd0;
      body_count <= 5'd0;
    end else begin
      if (head_take) begin
        q_valid <= source_valid;
        body_count <= count_take;
        if (source_valid) begin
          read_ptr <= read_ptr_plus1;
        end
      end else begin
        body_count <= count_hold;
      end
      if (wr_valid[1]) begin
        write_ptr <= write_ptr_plus2;
      end else if (wr_valid[0]) begin
        write_ptr <= write_ptr_plus1;
      end
    end
  end

  // occupancy against the threshold
  // the count holds every slot accepted into the write-port registers or the
  // queue, less this cycle's pop. q_ready arrives late, so it only selects
  // between results computed with and without the pop, and the late accept
  // count selects after it
  reg  [5:0] occupancy;
  wire       pop = q_valid && q_ready;
  wire [5:0] limit = {1'b0, thresh};
  wire [5:0] occupancy_less1 = occupancy - 6'd1;
  wire [5:0] occupancy_plus1 = occupancy + 6'd1;
  wire [5:0] occupancy_plus2 = occupancy + 6'd2;
  wire       room0 = occupancy <= limit;
  wire       room1 = occupancy + 6'd1 <= limit;
  wire       room2 = occupancy + 6'd2 <= limit;
  wire       room3 = occupancy + 6'd3 <= limit;
  wire       room4 = occupancy + 6'd4 <= limit;

  wire [5:0] settled0 = pop ? occupancy_less1 : occupancy;
  wire [5:0] settled1 = pop ? occupancy : occupancy_plus1;
  wire [5:0] settled2 = pop ? occupancy_plus1 : occupancy_plus2;
  wire       room_after0 = pop ? room0 : room1;
  wire       room_after1 = pop ? room1 : room2;
  wire       room_after2 = pop ? room2 : room3;
  wire       room_after3 = pop ? room3 : room4;

  // acc_count is the late accept, so it only selects among ready results
  always @(posedge clk) begin
    if (rst) begin
      occupancy <= 6'd0;
      free1 <= 1'b0;
      free2 <= 1'b0;
      at_thresh <= 1'b0;
    end else begin
      case (acc_count)
        2'd0: begin
          occupancy <= settled0;
          free1 <= room_after0;
          free2 <= room_after1;
          at_thresh <= !room_after0;
        end
        2'd1: begin
          occupancy <= settled1;
          free1 <= room_after1;
          free2 <= room_after2;
          at_thresh <= !room_after1;
        end
        default: begin
          occupancy <= settled2;
          free1 <= room_after2;
          free2 <= room_after3;
          at_thresh <= !room_after2;
        end
      endcase
    end
  end

endmodule
