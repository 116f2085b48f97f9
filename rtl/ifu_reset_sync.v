module ifu_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  output wire rst
);

  // plain flops on purpose: assertion and release both wait for the clock
  reg stage1_n;
  reg stage2_n;

  always @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  assign rst = ~stage2_n;

endmodule
