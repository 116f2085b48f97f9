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
  output reg  [11:0]  acc_count,

  output wire         status_stall0,
  output wire         status_stall1,
  output reg  [11:0]  status_acc_count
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
  wire fit0 = &fit0_queue;
  wire fit1 = &fit1_queue;
  wire fit0_over1 = &fit0_over1_queue;
  wire fit1_over0 = &fit1_over0_queue;

  function next_priority;
    input current;
    input accept_port0;
    input accept_port1;
    begin
      if (!current && accept_port0 && s1_valid && !accept_port1) begin
        next_priority = 1'b1;
      end else if (current && accept_port1 && s0_valid && !accept_port0) begin
        next_priority = 1'b0;
      end else begin
        next_priority = current;
      end
    end
  endfunction

  function [1:0] slots_accepted;
    input       accept_port0;
    input       accept_port1;
    input [1:0] demand_port0;
    input [1:0] demand_port1;
    input [1:0] demand_both;
    begin
      case ({accept_port0, accept_port1})
        2'b10: slots_accepted = demand_port0;
        2'b01: slots_accepted = demand_port1;
        2'b11: slots_accepted = demand_both;
        default: slots_accepted = 2'd0;
      endcase
    end
  endfunction

  // accept copies
  // The accept is built once for each group of registers that it enables,
  // each copy from a priority register of its own, so that synthesis keeps
  // the copies apart and no accept net spans the die. The groups are port 0's
  // pipe, port 1's pipe, the west and east write-port registers with their
  // queues' free flags, and the status counters. All five priority registers
  // hold the same value.
  reg  priority1;
  reg  priority1_pipe1;
  reg  priority1_west;
  reg  priority1_east;
  reg  priority1_status;

  wire accept0_pipe0 = s0_valid && (priority1 ? fit0_over1 : fit0);
  wire accept1_pipe0 = s1_valid && (priority1 ? fit1 : fit1_over0);
  wire accept0_pipe1 = s0_valid && (priority1_pipe1 ? fit0_over1 : fit0);
  wire accept1_pipe1 = s1_valid && (priority1_pipe1 ? fit1 : fit1_over0);
  wire accept0_west = s0_valid && (priority1_west ? fit0_over1 : fit0);
  wire accept1_west = s1_valid && (priority1_west ? fit1 : fit1_over0);
  wire accept0_east = s0_valid && (priority1_east ? fit0_over1 : fit0);
  wire accept1_east = s1_valid && (priority1_east ? fit1 : fit1_over0);
  wire accept0_status = s0_valid && (priority1_status ? fit0_over1 : fit0);
  wire accept1_status = s1_valid && (priority1_status ? fit1 : fit1_over0);

  assign stall0 = s0_valid && !accept0_pipe0;
  assign stall1 = s1_valid && !accept1_pipe1;
  assign status_stall0 = s0_valid && !accept0_status;
  assign status_stall1 = s1_valid && !accept1_status;

  always @(posedge clk) begin
    if (rst) begin
      priority1 <= 1'b0;
      priority1_pipe1 <= 1'b0;
      priority1_west <= 1'b0;
      priority1_east <= 1'b0;
      priority1_status <= 1'b0;
    end else begin
      priority1 <= next_priority(priority1, accept0_pipe0, accept1_pipe0);
      priority1_pipe1 <= next_priority(priority1_pipe1, accept0_pipe1, accept1_pipe1);
      priority1_west <= next_priority(priority1_west, accept0_west, accept1_west);
      priority1_east <= next_priority(priority1_east, accept0_east, accept1_east);
      priority1_status <= next_priority(priority1_status, accept0_status, accept1_status);
    end
  end

  // slots accepted per queue
  // valu0, valu1 and sfu lie west of the centre line, tex, salu and exp east
  reg [5:0] accept0_queue;

  always @* begin
    for (q = 0; q < 6; q = q + 1) begin
      if (q < 3) begin
        accept0_queue[q] = accept0_west;
        acc_count[2*q +: 2] = slots_accepted(accept0_west, accept1_west,
          s0_demand[2*q +: 2], s1_demand[2*q +: 2], demand_sum[q][1:0]);
      end else begin
        accept0_queue[q] = accept0_east;
        acc_count[2*q +: 2] = slots_accepted(accept0_east, accept1_east,
          s0_demand[2*q +: 2], s1_demand[2*q +: 2], demand_sum[q][1:0]);
      end
      status_acc_count[2*q +: 2] = slots_accepted(accept0_status, accept1_status,
        s0_demand[2*q +: 2], s1_demand[2*q +: 2], demand_sum[q][1:0]);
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
      if (accept0_queue[q] && s0_demand[2*q +: 2] != 2'd0) begin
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
