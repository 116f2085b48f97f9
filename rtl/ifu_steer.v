module ifu_steer (
  input  wire         clk,
  input  wire         rst,

  input  wire         s0_valid,
  input  wire [255:0] s0_slot_data,
  input  wire [11:0]  s0_demand,
  input  wire [11:0]  s0_first_slot,
  input  wire [11:0]  s0_second_slot,

  input  wire         s1_valid,
  input  wire [255:0] s1_slot_data,
  input  wire [11:0]  s1_demand,
  input  wire [11:0]  s1_first_slot,
  input  wire [11:0]  s1_second_slot,

  input  wire [5:0]   free1,
  input  wire [5:0]   free2,

  output wire         stall0,
  output wire         stall1,
  output reg  [11:0]  wr_valid,
  output reg  [767:0] wr_data,
  output reg  [11:0]  acc_count
);

  // fit per queue
  reg [5:0] fit0_queue;
  reg [5:0] fit1_queue;
  reg [5:0] fit_both_queue;
  reg [5:0] fit0_over1_queue;
  reg [5:0] fit1_over0_queue;
  reg [2:0] demand_sum [0:5];
  integer q;

  always @* begin
    for (q = 0; q < 6; q = q + 1) begin
      demand_sum[q] = {1'b0, s0_demand[2*q +: 2]} + {1'b0, s1_demand[2*q +: 2]};
      fit0_queue[q] = (s0_demand[2*q +: 2] == 2'd0)
                   || (s0_demand[2*q +: 2] == 2'd1 && free1[q])
                   || (s0_demand[2*q +: 2] == 2'd2 && free2[q]);
      fit1_queue[q] = (s1_demand[2*q +: 2] == 2'd0)
                   || (s1_demand[2*q +: 2] == 2'd1 && free1[q])
                   || (s1_demand[2*q +: 2] == 2'd2 && free2[q]);
      fit_both_queue[q] = (demand_sum[q] == 3'd0)
                       || (demand_sum[q] == 3'd1 && free1[q])
                       || (demand_sum[q] == 3'd2 && free2[q]);
      fit0_over1_queue[q] = (s0_demand[2*q +: 2] == 2'd0) || fit_both_queue[q];
      fit1_over0_queue[q] = (s1_demand[2*q +: 2] == 2'd0) || fit_both_queue[q];
    end
  end

  // accept
  // the priority port is tested alone. on every queue it names the other port
  // is tested on top of its demand, also when the priority port is refused, so
  // the entries it waits for stay reserved; queues the other port does not
  // name cannot hold it back
  reg  priority1;
  wire fit0 = &fit0_queue;
  wire fit1 = &fit1_queue;
  wire fit0_over1 = &fit0_over1_queue;
  wire fit1_over0 = &fit1_over0_queue;

  wire accept0 = s0_valid && (priority1 ? fit0_over1 : fit0);
  wire accept1 = s1_valid && (priority1 ? fit1 : fit1_over0);
  assign stall0 = s0_valid && !accept0;
  assign stall1 = s1_valid && !accept1;

  always @(posedge clk) begin
    if (rst) begin
      priority1 <= 1'b0;
    end else if (!priority1 && accept0 && stall1) begin
      priority1 <= 1'b1;
    end else if (priority1 && accept1 && stall0) begin
      priority1 <= 1'b0;
    end
  end

  // slots accepted per queue
  always @* begin
    for (q = 0; q < 6; q = q + 1) begin
      case ({accept0, accept1})
        2'b10: acc_count[2*q +: 2] = s0_demand[2*q +: 2];
        2'b01: acc_count[2*q +: 2] = s1_demand[2*q +: 2];
        2'b11: acc_count[2*q +: 2] = demand_sum[q][1:0];
        default: acc_count[2*q +: 2] = 2'd0;
      endcase
    end
  end

  // crossbar
  // port 0 slots go first. the slot choice per queue comes ready from the
  // registers, and the late accept0 only picks between two of them
  reg [63:0] port0_first [0:5];
  reg [63:0] port0_second [0:5];
  reg [63:0] port1_first [0:5];
  reg [63:0] port1_second [0:5];
  reg [63:0] second_if_port0 [0:5];

  always @* begin
    for (q = 0; q < 6; q = q + 1) begin
      port0_first[q] = s0_slot_data[64*s0_first_slot[2*q +: 2] +: 64];
      port0_second[q] = s0_slot_data[64*s0_second_slot[2*q +: 2] +: 64];
      port1_first[q] = s1_slot_data[64*s1_first_slot[2*q +: 2] +: 64];
      port1_second[q] = s1_slot_data[64*s1_second_slot[2*q +: 2] +: 64];
      second_if_port0[q] = s0_demand[2*q + 1] ? port0_second[q] : port1_first[q];
    end
  end

  // write-port registers
  always @(posedge clk) begin
    for (q = 0; q < 6; q = q + 1) begin
      if (accept0 && s0_demand[2*q +: 2] != 2'd0) begin
        wr_data[128*q +: 64] <= port0_first[q];
        wr_data[128*q + 64 +: 64] <= second_if_port0[q];
      end else begin
        wr_data[128*q +: 64] <= port1_first[q];
        wr_data[128*q + 64 +: 64] <= port1_second[q];
      end
    end
  end

  always @(posedge clk) begin
    for (q = 0; q < 6; q = q + 1) begin
      if (rst) begin
        wr_valid[2*q +: 2] <= 2'b00;
      end else begin
        wr_valid[2*q] <= acc_count[2*q +: 2] != 2'd0;
        wr_valid[2*q + 1] <= acc_count[2*q + 1];
      end
    end
  end

endmodule
