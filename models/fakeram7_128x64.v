// reads and writes happen at the rising edge of clk while ce_in is high. a read
// cycle registers the addressed row on rd_out. a write cycle (ce_in and we_in)
// writes wd_in into the row and leaves rd_out unknown until the next read, which
// a two-state simulator shows as zeros. with ce_in low the rows and rd_out hold.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input [6:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] rows [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rows[addr_in] <= wd_in;
        rd_out <= {64{1'bx}};
      end else begin
        rd_out <= rows[addr_in];
      end
    end
  end

endmodule
