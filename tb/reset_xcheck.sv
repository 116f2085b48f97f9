`timescale 1ns/1ps

module reset_xcheck;

  localparam RESET_CYCLES = 16;
  localparam RUN_CYCLES = 400;

  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic ic_req_valid;
  logic [42:0] ic_req_addr;
  logic [10:0] ic_req_tag;
  logic ic_req_ready;
  logic ic_fill_valid;
  logic [42:0] ic_fill_addr;
  logic [10:0] ic_fill_tag;
  logic [255:0] ic_fill_data;
  logic ic_fill_error;
  logic ic_fill_ready;

  logic redir_valid;
  logic [4:0] redir_wave;
  logic [44:0] redir_pc;
  logic [1:0] redir_kind;
  logic redir_ready;

  logic [5:0] q_valid;
  logic [63:0] q_data [6];
  logic [5:0] q_ready;

  logic [1:0] lit_req_valid;
  logic [3:0] lit_req_wave [2];
  logic [4:0] lit_req_ptr [2];
  logic [1:0] lit_req_release;
  logic [1:0] lit_req_ready;
  logic [1:0] lit_resp_valid;
  logic [63:0] lit_resp_data [2];
  logic [1:0] lit_resp_ready;

  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  grimsby_ifu dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ic_req_valid(ic_req_valid),
    .ic_req_addr(ic_req_addr),
    .ic_req_tag(ic_req_tag),
    .ic_req_ready(ic_req_ready),
    .ic_fill_valid(ic_fill_valid),
    .ic_fill_addr(ic_fill_addr),
    .ic_fill_tag(ic_fill_tag),
    .ic_fill_data(ic_fill_data),
    .ic_fill_error(ic_fill_error),
    .ic_fill_ready(ic_fill_ready),
    .redir_valid(redir_valid),
    .redir_wave(redir_wave),
    .redir_pc(redir_pc),
    .redir_kind(redir_kind),
    .redir_ready(redir_ready),
    .q_valu0_valid(q_valid[0]),
    .q_valu0_data(q_data[0]),
    .q_valu0_ready(q_ready[0]),
    .q_valu1_valid(q_valid[1]),
    .q_valu1_data(q_data[1]),
    .q_valu1_ready(q_ready[1]),
    .q_sfu_valid(q_valid[2]),
    .q_sfu_data(q_data[2]),
    .q_sfu_ready(q_ready[2]),
    .q_tex_valid(q_valid[3]),
    .q_tex_data(q_data[3]),
    .q_tex_ready(q_ready[3]),
    .q_salu_valid(q_valid[4]),
    .q_salu_data(q_data[4]),
    .q_salu_ready(q_ready[4]),
    .q_exp_valid(q_valid[5]),
    .q_exp_data(q_data[5]),
    .q_exp_ready(q_ready[5]),
    .lit0_req_valid(lit_req_valid[0]),
    .lit0_req_wave(lit_req_wave[0]),
    .lit0_req_ptr(lit_req_ptr[0]),
    .lit0_req_release(lit_req_release[0]),
    .lit0_req_ready(lit_req_ready[0]),
    .lit0_resp_valid(lit_resp_valid[0]),
    .lit0_resp_data(lit_resp_data[0]),
    .lit0_resp_ready(lit_resp_ready[0]),
    .lit1_req_valid(lit_req_valid[1]),
    .lit1_req_wave(lit_req_wave[1]),
    .lit1_req_ptr(lit_req_ptr[1]),
    .lit1_req_release(lit_req_release[1]),
    .lit1_req_ready(lit_req_ready[1]),
    .lit1_resp_valid(lit_resp_valid[1]),
    .lit1_resp_data(lit_resp_data[1]),
    .lit1_resp_ready(lit_resp_ready[1]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // axi_clk is core_clk divided by two, rising edges together
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #5;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #5;
      core_clk = 1'b0;
    end
  end

  // control outputs under watch
  localparam WATCHED = 22;
  logic [WATCHED-1:0] watched;
  string watched_name [WATCHED] = '{
    "ic_req_valid", "ic_fill_ready", "redir_ready",
    "q_valu0_valid", "q_valu1_valid", "q_sfu_valid", "q_tex_valid", "q_salu_valid", "q_exp_valid",
    "lit0_req_ready", "lit1_req_ready", "lit0_resp_valid", "lit1_resp_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid",
    "s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"
  };
  assign watched = {s_axi_rresp, s_axi_bresp,
    s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready,
    lit_resp_valid, lit_req_ready, q_valid, redir_ready, ic_fill_ready, ic_req_valid};

  logic checking = 1'b0;
  integer unknown_samples = 0;
  integer unknown_reports = 0;
  integer core_cycle = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          unknown_samples++;
          if (unknown_reports < 20) begin
            unknown_reports++;
            $display("reset xcheck: %s is %b in core cycle %0d", watched_name[index], watched[index], core_cycle);
          end
        end
      end
    end
  end

  // activity counts
  integer requests = 0;
  integer fills = 0;
  integer slots = 0;
  integer literal_responses = 0;
  integer axi_responses = 0;

  // fills answer requests in order, a few cycles later
  logic [53:0] pending [$];
  integer fill_wait = 0;
  logic fill_taken = 1'b0;

  function automatic logic [255:0] line_data(input logic [42:0] line);
    logic [255:0] data;
    for (int word = 0; word < 4; word++) begin
      // one-slot bundles of one word, each queue in turn; instruction bit 31 stays 0
      data[64*word +: 64] = {1'b0, line[14:0], 16'(word), 16'h0, 13'h0, 3'(((line[2:0] * 4 + word) % 6) + 1)};
    end
    return data;
  endfunction

  // Inputs change and handshakes are read at the falling edge of core_clk, where
  // the outputs hold still until the next rising edge. A core falling edge with
  // axi_clk low comes just before a rising edge of axi_clk.
  always @(negedge core_clk) begin
    core_cycle++;
    if (fill_taken) begin
      ic_fill_valid = 1'b0;
      fills++;
    end
    if (ic_fill_valid !== 1'b1 && pending.size() > 0) begin
      if (fill_wait < 3) begin
        fill_wait++;
      end else begin
        fill_wait = 0;
        ic_fill_valid = 1'b1;
        ic_fill_addr = pending[0][53:11];
        ic_fill_tag = pending[0][10:0];
        ic_fill_data = line_data(pending[0][53:11]);
        void'(pending.pop_front());
      end
    end
    fill_taken = ic_fill_valid === 1'b1 && ic_fill_ready === 1'b1;

    q_ready = core_cycle % 7 == 3 ? 6'b101010 : 6'b111111;
    lit_req_valid = {core_cycle % 13 == 5, core_cycle % 11 == 4} & {2{core_rst_n}};
    lit_req_wave[0] = 4'(core_cycle / 11);
    lit_req_wave[1] = 4'(core_cycle / 13);
    lit_req_ptr[0] = 5'(core_cycle);
    lit_req_ptr[1] = 5'(core_cycle + 7);

    if (checking) begin
      if (ic_req_valid === 1'b1 && ic_req_ready === 1'b1) begin
        pending.push_back({ic_req_addr, ic_req_tag});
        requests++;
      end
      for (int queue = 0; queue < 6; queue++) begin
        if (q_valid[queue] === 1'b1 && q_ready[queue] === 1'b1) begin
          slots++;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (lit_resp_valid[port] === 1'b1 && lit_resp_ready[port] === 1'b1) begin
          literal_responses++;
        end
      end
      if (axi_clk === 1'b0 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)) begin
        axi_responses++;
      end
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    fork
      begin
        while (!(s_axi_awready === 1'b1 && axi_clk === 1'b0)) @(negedge core_clk);
        @(negedge core_clk);
        s_axi_awvalid = 1'b0;
      end
      begin
        while (!(s_axi_wready === 1'b1 && axi_clk === 1'b0)) @(negedge core_clk);
        @(negedge core_clk);
        s_axi_wvalid = 1'b0;
      end
    join
    while (!(s_axi_bvalid === 1'b1 && axi_clk === 1'b0)) @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!(s_axi_arready === 1'b1 && axi_clk === 1'b0)) @(negedge core_clk);
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    while (!(s_axi_rvalid === 1'b1 && axi_clk === 1'b0)) @(negedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic redirect(input logic [4:0] wave, input logic [44:0] pc);
    @(negedge core_clk);
    redir_valid = 1'b1;
    redir_wave = wave;
    redir_pc = pc;
    redir_kind = 2'd0;
    while (redir_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    redir_valid = 1'b0;
  endtask

  initial begin
    // every input driven from the start, both resets asserted
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    ic_req_ready = 1'b1;
    ic_fill_valid = 1'b0;
    ic_fill_addr = 43'h0;
    ic_fill_tag = 11'h0;
    ic_fill_data = 256'h0;
    ic_fill_error = 1'b0;
    redir_valid = 1'b0;
    redir_wave = 5'h0;
    redir_pc = 45'h0;
    redir_kind = 2'd0;
    q_ready = 6'h3f;
    lit_req_valid = 2'b00;
    lit_req_wave = '{4'h0, 4'h0};
    lit_req_ptr = '{5'h0, 5'h0};
    lit_req_release = 2'b00;
    lit_resp_ready = 2'b11;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_rready = 1'b1;

    // Two edges fill each synchronizer and the third resets the logic; axi_clk
    // is the slower, so its third edge is where the watch begins.
    repeat (3) @(posedge axi_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // traffic after release
    repeat (8) @(negedge core_clk);
    redirect(5'd0, 45'h100);
    redirect(5'd17, 45'h2000);
    axi_write(12'h020, 32'd5);
    axi_read(12'h000);
    axi_read(12'h004);
    axi_write(12'h0fc, 32'h1);
    axi_read(12'h040);
    redirect(5'd3, 45'h40);
    while (core_cycle < RESET_CYCLES + RUN_CYCLES) begin
      @(negedge core_clk);
    end
    finish_run(1'b0);
  end

  // A handshake that never comes ends the run, with the samples taken so far.
  initial begin
    wait (core_cycle >= RESET_CYCLES + RUN_CYCLES + 2000);
    finish_run(1'b1);
  end

  task automatic finish_run(input logic stuck);
    $display("reset xcheck: %0d line requests, %0d fills, %0d queue slots, %0d literal responses, %0d AXI responses",
      requests, fills, slots, literal_responses, axi_responses);
    if (unknown_samples != 0) begin
      $error("reset xcheck: %0d unknown samples of control outputs", unknown_samples);
    end else if (stuck) begin
      $error("reset xcheck: the traffic stalled at core cycle %0d", core_cycle);
    end else if (requests == 0 || fills == 0 || slots == 0 || literal_responses == 0 || axi_responses < 5) begin
      $error("reset xcheck: too little traffic to judge");
    end else begin
      $display("reset xcheck: no control output unknown over %0d core cycles from reset", core_cycle);
    end
    $finish;
  endtask

endmodule
