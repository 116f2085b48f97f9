module ifu_refusal_count (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        r4_load0,
  input  wire        r4_load1,
  input  wire        snapshot,
  output reg  [31:0] snap_refused0,
  output reg  [31:0] snap_refused1
);

  // r4_loadP is port P's R4 clock-gate enable, !stall | rst, so a refusal is
  // its complement. It is registered first and counted a cycle later, which
  // leaves the accept path with one more load and no logic.
  reg        r4_load0_q;
  reg        r4_load1_q;
  reg [31:0] refused0;
  reg [31:0] refused1;

  always @(posedge clk) begin
    r4_load0_q <= r4_load0;
    r4_load1_q <= r4_load1;
  end

  // refusal counters, each clocked only in a cycle that it counts
  wire count_clk0;
  wire count_clk1;

  ifu_clock_gate u_count_gate0 (
    .clk        (clk),
    .enable     (~r4_load0_q | rst),
    .test_enable(scan_en),
    .gated_clk  (count_clk0)
  );

  ifu_clock_gate u_count_gate1 (
    .clk        (clk),
    .enable     (~r4_load1_q | rst),
    .test_enable(scan_en),
    .gated_clk  (count_clk1)
  );

  always @(posedge count_clk0) begin
    if (rst)
      refused0 <= 32'd0;
    else
      refused0 <= refused0 + 32'd1;
  end

  always @(posedge count_clk1) begin
    if (rst)
      refused1 <= 32'd0;
    else
      refused1 <= refused1 + 32'd1;
  end

  // copies taken by SNAPSHOT
  wire snap_clk;

  ifu_clock_gate u_snap_gate (
    .clk        (clk),
    .enable     (snapshot | rst),
    .test_enable(scan_en),
    .gated_clk  (snap_clk)
  );

  always @(posedge snap_clk) begin
    if (rst) begin
      snap_refused0 <= 32'd0;
      snap_refused1 <= 32'd0;
    end else begin
      snap_refused0 <= refused0;
      snap_refused1 <= refused1;
    end
  end

endmodule
