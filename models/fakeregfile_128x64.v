// a row is read on the rising edge of rclk and written bit by bit under
// wmask_in on the rising edge of wclk, and rdata_out holds between reads.
// with both clocks on one net, a read of the row written at the same edge
// returns x, because the macro views define no result for it. there is no
// assertion, since random start states before reset would trip it
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
