module ifu_issue_arb (
  input clk,
  input rst,
  input [15:0] wave_ready,
  input [63:0] weight,
  input fill_block,
  input hold,
  output sel_valid,
  output [3:0] sel_wave,
  output [15:0] sel_onehot
);

  function [15:0] lowest_one;
    input [15:0] bits;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < 16; i = i + 1) begin
        lowest_one[i] = bits[i] & ~seen;
        seen = seen | bits[i];
      end
    end
  endfunction

  function [15:0] above_one;
    input [15:0] onehot;
    integer i;
    reg seen;
    begin
      seen = 1'b0;
      for (i = 0; i < 16; i = i + 1) begin
        above_one[i] = seen;
        seen = seen | onehot[i];
      end
    end
  endfunction

  reg [15:0] r1_onehot;
  reg [15:0] rr_mask;
  wire [15:0] has_credit;

  // weighted round robin, four pickers side by side so that no pick waits on another
  wire [15:0] candidate = wave_ready & ~r1_onehot;
  wire [15:0] credited = candidate & has_credit;
  wire [15:0] credited_upper = credited & rr_mask;
  wire [15:0] candidate_upper = candidate & rr_mask;
  wire [15:0] pick_credited_upper = lowest_one(credited_upper);
  wire [15:0] pick_credited = lowest_one(credited);
  wire [15:0] pick_candidate_upper = lowest_one(candidate_upper);
  wire [15:0] pick_candidate = lowest_one(candidate);
  wire use_credited = |credited;
  wire [15:0] wrr_onehot = (|credited_upper) ? pick_credited_upper :
                           use_credited ? pick_credited :
                           (|candidate_upper) ? pick_candidate_upper :
                           pick_candidate;
  wire wrr_valid = |candidate;

  // a hold does not steer the pick: the held read in S1 is dropped and its wave competes again,
  // which keeps the late accept off the path to the macro address pins
  assign sel_onehot = wrr_onehot;
  assign sel_valid = ~fill_block & wrr_valid;
  assign sel_wave[0] = |(sel_onehot & 16'haaaa);
  assign sel_wave[1] = |(sel_onehot & 16'hcccc);
  assign sel_wave[2] = |(sel_onehot & 16'hf0f0);
  assign sel_wave[3] = |(sel_onehot & 16'hff00);

  wire wrr_taken = ~fill_block & wrr_valid;
  // a reload lands one cycle late; the port keeps picking by plain round robin meanwhile
  wire reload_now = wrr_valid & ~use_credited;
  reg reload;
  wire charge = ~hold & |r1_onehot;

  always @(posedge clk) begin
    if (rst) begin
      r1_onehot <= 16'd0;
    end else if (sel_valid) begin
      r1_onehot <= sel_onehot;
    end else begin
      r1_onehot <= 16'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      reload <= 1'b0;
    end else begin
      reload <= reload_now;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      rr_mask <= 16'hffff;
    end else if (wrr_taken) begin
      rr_mask <= above_one(wrr_onehot);
    end
  end

  // credits, charged when a bundle moves from R1 to R2
  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : g_credit
      reg [3:0] credit;
      reg credit_left;
      wire [3:0] weight_value = weight[4*w+3:4*w];
      wire [3:0] reload_value = (weight_value == 4'd0) ? 4'd1 : weight_value;
      wire spend = charge & r1_onehot[w];
      wire [3:0] reload_next = reload_value - {3'd0, spend};
      wire [3:0] keep_next = credit - {3'd0, spend & has_credit[w]};

      // a registered copy of credit != 0, so that the pick starts from a flop; the late charge
      // only selects at its end
      wire reload_left = (reload_value != 4'd1) | ~spend;
      wire keep_left = (credit[3:1] != 3'd0) | (credit[0] & ~spend);

      assign has_credit[w] = credit_left;

      always @(posedge clk) begin
        if (rst) begin
          credit <= 4'd0;
          credit_left <= 1'b0;
        end else if (reload) begin
          credit <= reload_next;
          credit_left <= reload_left;
        end else begin
          credit <= keep_next;
          credit_left <= keep_left;
        end
      end
    end
  endgenerate

endmodule
