module ifu_csr #(
  parameter QUEUE_DEPTH = 24
) (
  input  wire         axi_clk,
  input  wire         axi_rst,
  input  wire         core_clk,
  input  wire         core_rst,
  input  wire         scan_en,

  input  wire         s_axi_awvalid,
  output reg          s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output reg          s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output reg          s_axi_bvalid,
  input  wire         s_axi_bready,
  output reg  [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output reg          s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output reg          s_axi_rvalid,
  input  wire         s_axi_rready,
  output reg  [31:0]  s_axi_rdata,
  output reg  [1:0]   s_axi_rresp,

  output wire [127:0] weight,
  output wire [29:0]  thresh,
  input  wire [31:0]  fault_set,
  input  wire         fill_dropped,
  input  wire [11:0]  acc_count,
  input  wire [5:0]   at_thresh,
  input  wire         r4_load0,
  input  wire         r4_load1
);

  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;
  localparam [4:0] THRESH_MAX = QUEUE_DEPTH;
  localparam [4:0] THRESH_MIN = 5'd2;
  localparam [7:0] DEPTH_FIELD = QUEUE_DEPTH;
  localparam [7:0] REVISION = 8'd2;

  // the clocks are synchronous and edge-aligned, so the handshake and its
  // payload cross without synchronizers and are timed in one core cycle
  reg         req;
  reg         req_write;
  reg         ack;
  reg         ack_error;
  reg  [31:0] ack_data;
  reg         reset_hold;
  wire        core_reset_level = core_rst | reset_hold;

  // captured channels
  reg         core_reset_seen;
  reg         aw_full;
  reg  [11:0] aw_addr;
  reg         w_full;
  reg  [31:0] w_data;
  reg  [3:0]  w_strb;
  reg         ar_full;
  reg  [11:0] ar_addr;
  reg         write_issued;
  reg         read_issued;
  reg         write_abort;
  reg         read_abort;

  wire aw_take = s_axi_awvalid & s_axi_awready;
  wire w_take = s_axi_wvalid & s_axi_wready;
  wire ar_take = s_axi_arvalid & s_axi_arready;
  wire b_done = s_axi_bvalid & s_axi_bready;
  wire r_done = s_axi_rvalid & s_axi_rready;

  wire write_waiting = aw_full & w_full & ~write_issued;
  wire read_waiting = ar_full & ~read_issued;
  wire issue_idle = ~req & ~ack & ~core_reset_seen;
  wire write_issue = write_waiting & ~write_abort & issue_idle;
  wire read_issue = read_waiting & ~read_abort & issue_idle & ~(write_waiting & ~write_abort);
  wire write_skip = write_waiting & write_abort;
  wire read_skip = read_waiting & read_abort;
  wire response = req & ack;
  wire write_response = response & req_write;
  wire read_response = response & ~req_write;

  wire aw_full_next = (aw_full | aw_take) & ~b_done;
  wire w_full_next = (w_full | w_take) & ~b_done;
  wire ar_full_next = (ar_full | ar_take) & ~r_done;
  wire accept_open = ~axi_rst & ~core_reset_level;

  // channel capture
  always @(posedge axi_clk) begin
    if (aw_take)
      aw_addr <= s_axi_awaddr;
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take)
      ar_addr <= s_axi_araddr;
  end

  // core reset state
  always @(posedge axi_clk) begin
    if (axi_rst)
      core_reset_seen <= 1'b0;
    else
      core_reset_seen <= core_reset_level;
  end

  // channel state
  always @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      write_issued <= 1'b0;
      read_issued <= 1'b0;
      write_abort <= 1'b0;
      read_abort <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      write_issued <= (write_issued | write_issue | write_skip) & ~b_done;
      read_issued <= (read_issued | read_issue | read_skip) & ~r_done;
      write_abort <= (write_abort | (core_reset_seen & (aw_full | w_full))) & ~b_done;
      read_abort <= (read_abort | (core_reset_seen & ar_full)) & ~r_done;
      s_axi_awready <= accept_open & ~aw_full_next;
      s_axi_wready <= accept_open & ~w_full_next;
      s_axi_arready <= accept_open & ~ar_full_next;
    end
  end

  // request to the core side
  always @(posedge axi_clk) begin
    if (axi_rst) begin
      req <= 1'b0;
      req_write <= 1'b0;
    end else if (write_issue | read_issue) begin
      req <= 1'b1;
      req_write <= write_issue;
    end else if (response) begin
      req <= 1'b0;
    end
  end

  // write response
  always @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_response | write_skip) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= (write_abort | ack_error) ? RESP_SLVERR : RESP_OKAY;
    end else if (b_done) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // read response
  wire        info_read = ar_addr[11:2] == 10'h000;
  wire [31:0] response_data = {ack_data[31:26], info_read ? REVISION[1:0] : ack_data[25:24], ack_data[23:0]};

  always @(posedge axi_clk) begin
    if (axi_rst) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_response | read_skip) begin
      s_axi_rvalid <= 1'b1;
    end else if (r_done) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  wire read_clk;

  ifu_clock_gate u_read_gate (
    .clk        (axi_clk),
    .enable     (read_response | read_skip | axi_rst),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always @(posedge read_clk) begin
    if (axi_rst) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_abort | ack_error) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_SLVERR;
    end else begin
      s_axi_rdata <= response_data;
      s_axi_rresp <= RESP_OKAY;
    end
  end

  // register decode, the payload holds still while req is high
  wire [11:0] access_addr = req_write ? aw_addr : ar_addr;
  wire [9:0]  word = access_addr[11:2];
  wire        aligned = access_addr[1:0] == 2'b00;
  wire        start = req & ~ack;
  wire        write_start = start & req_write & aligned;
  wire [31:0] strobe_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  wire [127:0] weight_reg;
  reg  [29:0]  thresh_reg;
  reg  [31:0]  fault_reg;
  reg  [15:0]  dropped_count;
  reg  [11:0]  acc_count_q;
  wire [191:0] snap_slots;
  reg  [31:0]  cycle_count;
  reg  [31:0]  snap_cycles;
  wire [31:0]  snap_refused0;
  wire [31:0]  snap_refused1;

  // the core side still reads revision 1 here, and the response register sets the revision
  // field, which is where the metal-only change of revision 2 had timing margin
  wire [31:0] info = {8'd1, 8'd6, 8'd32, DEPTH_FIELD};
  wire [31:0] status = {25'd0, |fault_reg, at_thresh};

  reg  [31:0] read_value;
  reg         mapped;

  always @(*) begin
    read_value = 32'd0;
    mapped = 1'b1;
    case (word)
      10'h000: read_value = info;
      10'h004: read_value = weight_reg[31:0];
      10'h005: read_value = weight_reg[63:32];
      10'h006: read_value = weight_reg[95:64];
      10'h007: read_value = weight_reg[127:96];
      10'h008: read_value = {27'd0, thresh_reg[4:0]};
      10'h009: read_value = {27'd0, thresh_reg[9:5]};
      10'h00a: read_value = {27'd0, thresh_reg[14:10]};
      10'h00b: read_value = {27'd0, thresh_reg[19:15]};
      10'h00c: read_value = {27'd0, thresh_reg[24:20]};
      10'h00d: read_value = {27'd0, thresh_reg[29:25]};
      10'h010: read_value = status;
      10'h011: read_value = fault_reg;
      10'h012: read_value = {16'd0, dropped_count};
      10'h014: read_value = 32'd0;
      10'h018: read_value = snap_slots[31:0];
      10'h019: read_value = snap_slots[63:32];
      10'h01a: read_value = snap_slots[95:64];
      10'h01b: read_value = snap_slots[127:96];
      10'h01c: read_value = snap_slots[159:128];
      10'h01d: read_value = snap_slots[191:160];
      10'h01e: read_value = snap_cycles;
      10'h020: read_value = snap_refused0;
      10'h021: read_value = snap_refused1;
      default: mapped = 1'b0;
    endcase
  end

  wire access_error = ~aligned | ~mapped;

  // the core reset is stretched by one core cycle, so a one-cycle reset
  // between two axi edges is still seen by the axi side
  always @(posedge core_clk) begin
    reset_hold <= core_rst;
  end

  // ack resets to a finished SLVERR access, so a request caught by a core
  // reset completes with an error and is never replayed
  always @(posedge core_clk) begin
    if (core_rst) begin
      ack <= 1'b1;
      ack_error <= 1'b1;
    end else if (~req) begin
      ack <= 1'b0;
    end else if (start) begin
      ack <= 1'b1;
      ack_error <= access_error;
    end
  end

  // read data, taken as an access starts
  wire ack_clk;

  ifu_clock_gate u_ack_gate (
    .clk        (core_clk),
    .enable     (start | core_rst),
    .test_enable(scan_en),
    .gated_clk  (ack_clk)
  );

  always @(posedge ack_clk) begin
    ack_data <= read_value;
  end

  // weights, one gate for each byte lane of each word
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_weight
      localparam [9:0] WORD = 10'h004 + index / 4;
      localparam LANE = index % 4;

      reg  [7:0] weight_byte;
      wire       weight_clk;

      ifu_clock_gate u_gate (
        .clk        (core_clk),
        .enable     ((write_start & (word == WORD) & w_strb[LANE]) | core_rst),
        .test_enable(scan_en),
        .gated_clk  (weight_clk)
      );

      always @(posedge weight_clk) begin
        if (core_rst)
          weight_byte <= 8'h11;
        else
          weight_byte <= w_data[8*LANE+7:8*LANE];
      end

      assign weight_reg[8*index+7:8*index] = weight_byte;
    end
  endgenerate

  // thresholds, clamped on write
  wire [4:0] thresh_value = (w_data[4:0] < THRESH_MIN) ? THRESH_MIN :
                            (w_data[4:0] > THRESH_MAX) ? THRESH_MAX : w_data[4:0];

  // one gate opens on every write, and each field still holds through its own select
  wire thresh_clk;

  ifu_clock_gate u_thresh_gate (
    .clk        (core_clk),
    .enable     (write_start | core_rst),
    .test_enable(scan_en),
    .gated_clk  (thresh_clk)
  );

  generate
    for (index = 0; index < 6; index = index + 1) begin : g_thresh
      localparam [9:0] WORD = 10'h008 + index;

      always @(posedge thresh_clk) begin
        if (core_rst)
          thresh_reg[5*index+4:5*index] <= THRESH_MAX;
        else if (write_start & w_strb[0] & (word == WORD))
          thresh_reg[5*index+4:5*index] <= thresh_value;
      end
    end
  endgenerate

  // sticky faults, a new fault wins over a clear
  wire [31:0] fault_clear = (write_start & (word == 10'h011)) ? (w_data & strobe_mask) : 32'd0;

  always @(posedge core_clk) begin
    if (core_rst)
      fault_reg <= 32'd0;
    else
      fault_reg <= (fault_reg & ~fault_clear) | fault_set;
  end

  // dropped fills, cleared by any write to DROPPED
  // the decode takes the write address register, not the read mux
  wire dropped_clear = write_start & (aw_addr[11:2] == 10'h012);
  wire dropped_clk;

  ifu_clock_gate u_dropped_gate (
    .clk        (core_clk),
    .enable     (dropped_clear | (fill_dropped & ~&dropped_count) | core_rst),
    .test_enable(scan_en),
    .gated_clk  (dropped_clk)
  );

  always @(posedge dropped_clk) begin
    if (core_rst)
      dropped_count <= 16'd0;
    else if (dropped_clear)
      dropped_count <= {15'd0, fill_dropped};
    else
      dropped_count <= dropped_count + 16'd1;
  end

  // slot and cycle counters
  wire snapshot = write_start & (word == 10'h014);

  always @(posedge core_clk) begin
    if (core_rst)
      acc_count_q <= 12'd0;
    else
      acc_count_q <= acc_count;
  end

  // each counter and each snapshot copy behind a gate of its own
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_slots
      wire [1:0]  accepted = acc_count_q[2*index+1:2*index];
      reg  [31:0] count;
      reg  [31:0] snap_count;
      wire        count_clk;
      wire        snap_clk;

      ifu_clock_gate u_count_gate (
        .clk        (core_clk),
        .enable     ((|accepted) | core_rst),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
      );

      ifu_clock_gate u_snap_gate (
        .clk        (core_clk),
        .enable     (snapshot | core_rst),
        .test_enable(scan_en),
        .gated_clk  (snap_clk)
      );

      always @(posedge count_clk) begin
        if (core_rst)
          count <= 32'd0;
        else
          count <= count + {30'd0, accepted};
      end

      always @(posedge snap_clk) begin
        if (core_rst)
          snap_count <= 32'd0;
        else
          snap_count <= count;
      end

      assign snap_slots[32*index+31:32*index] = snap_count;
    end
  endgenerate

  always @(posedge core_clk) begin
    if (core_rst)
      cycle_count <= 32'd0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  wire snap_cycles_clk;

  ifu_clock_gate u_snap_cycles_gate (
    .clk        (core_clk),
    .enable     (snapshot | core_rst),
    .test_enable(scan_en),
    .gated_clk  (snap_cycles_clk)
  );

  always @(posedge snap_cycles_clk) begin
    if (core_rst)
      snap_cycles <= 32'd0;
    else
      snap_cycles <= cycle_count;
  end

  ifu_refusal_count u_refusal (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .r4_load0      (r4_load0),
    .r4_load1      (r4_load1),
    .snapshot      (snapshot),
    .snap_refused0 (snap_refused0),
    .snap_refused1 (snap_refused1)
  );

  assign weight = weight_reg;
  assign thresh = thresh_reg;

endmodule
