module ifu_sram_2clk (
  input  wire        read_clk,
  input  wire        read_enable,
  input  wire [6:0]  read_addr,
  output wire [63:0] read_data,
  input  wire        write_clk,
  input  wire        write_enable,
  input  wire [6:0]  write_addr,
  input  wire [63:0] write_data,
  input  wire [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .raddr_in (read_addr),
    .ren_in   (read_enable),
    .rclk     (read_clk),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .wen_in   (write_enable),
    .wclk     (write_clk)
  );

endmodule
