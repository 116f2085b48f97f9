module ifu_eco_refusal (
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        r4_load0,
  input  wire        r4_load1,
  input  wire        req_n,
  input  wire        ack_n,
  input  wire        req_write_n,
  input  wire [11:0] aw_addr_n,
  input  wire [11:0] ar_addr_n,
  input  wire [31:0] data_d,
  input  wire        error_d,
  output wire [31:0] data_next,
  output wire        error_next
);

  // The inputs named _n are register outputs of the routed design, which
  // has only QN flops. data_d and error_d are the routed next states of
  // ack_data and ack_error, and the outputs take their place.
  wire        req = ~req_n;
  wire        ack = ~ack_n;
  wire        req_write = ~req_write_n;
  wire [11:0] access_addr = req_write ? ~aw_addr_n : ~ar_addr_n;
  wire [9:0]  word = access_addr[11:2];
  wire        aligned = access_addr[1:0] == 2'b00;
  wire        start = req & ~ack;
  wire        load = start & ~core_rst;
  wire        snapshot = start & req_write & aligned & (word == 10'h014);

  // new counters, as in the revised control registers
  wire [31:0] snap_refused0;
  wire [31:0] snap_refused1;

  ifu_refusal_count u_refusal (
    .clk           (core_clk),
    .rst           (core_rst),
    .r4_load0      (r4_load0),
    .r4_load1      (r4_load1),
    .snapshot      (snapshot),
    .snap_refused0 (snap_refused0),
    .snap_refused1 (snap_refused1)
  );

  // new words and the revision bit ahead of the read data registers
  wire refused0_hit = load & (word == 10'h020);
  wire refused1_hit = load & (word == 10'h021);
  wire info_hit = load & (word == 10'h000);

  assign data_next = refused0_hit ? snap_refused0 :
                     refused1_hit ? snap_refused1 :
                     info_hit ? (data_d | 32'h0100_0000) : data_d;
  assign error_next = error_d & ~((refused0_hit | refused1_hit) & aligned);

endmodule
