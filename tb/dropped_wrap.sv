`timescale 1ns/1ps

module dropped_wrap;
  localparam bit [15:0] NEAR_SATURATION = 16'hfff0;

  // the dropped run asks twice, each time before 24 drops and a clear, so both clears find
  // the count saturated
  initial
    forever begin
      @(posedge grimsby_ifu_tb.dropped_preload_wanted);
      @(negedge grimsby_ifu_tb.core_clk);
      grimsby_ifu_tb.dut.u_csr.dropped_count = NEAR_SATURATION;
      // +dropped_design_only leaves the model behind, which the bench must catch
      if (!$test$plusargs("dropped_design_only"))
        grimsby_ifu_tb.dropped_deposit(NEAR_SATURATION);
    end
endmodule
