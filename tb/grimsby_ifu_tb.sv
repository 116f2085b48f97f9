`timescale 1ns/1ps

module grimsby_ifu_tb;
  import ifu_ref_model::*;

  // clocks and resets
  real period_ns;
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // instruction cache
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

  // redirects
  logic redir_valid;
  logic [4:0] redir_wave;
  logic [44:0] redir_pc;
  logic [1:0] redir_kind;
  logic redir_ready;

  // unit queues in the order valu0 valu1 sfu tex salu exp
  logic q_valid [6];
  logic [63:0] q_data [6];
  logic q_ready [6];

  // literal ports
  logic lit_req_valid [2];
  logic [3:0] lit_req_wave [2];
  logic [4:0] lit_req_ptr [2];
  logic lit_req_release [2];
  logic lit_req_ready [2];
  logic lit_resp_valid [2];
  logic [63:0] lit_resp_data [2];
  logic lit_resp_ready [2];

  // AXI4-Lite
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

  ifu_image image;
  ifu_program code;
  ifu_model model;
  ifu_csr_model csr;
  ifu_refusal_model refusals;
  ifu_dropped_model drops;

  // the design's sizing parameter, read from INFO
  int queue_depth;
  string test_name;
  string probe_cases [$];
  longint cycle;
  longint cycle_limit;
  int errors;
  bit finished;

  // reporting
  function automatic void error(string text);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      finished = 1;
      $display("BENCH FAIL: %s (%0d errors)", test_name, errors);
      $finish;
    end
  endfunction

  task automatic fatal(string text);
    finished = 1;
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL: %s", test_name);
    $finish;
  endtask

  // clock generation, axi_clk rising on every other core_clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    core_clk = 0;
    axi_clk = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic bit [44:0] region(int w);
    return 45'h1000 + 45'(w) * 45'h400;
  endfunction

  // unit drains

  bit drain_stalls [6];
  int stall_chance [6];
  int stall_max [6];
  int stall_left [6];
  bit force_stall [6];
  bit ready_while_empty [6];
  int pop_allowance [6];
  bit head_seen [6];
  logic [63:0] head_data [6];
  longint pops [6];
  longint pops_all;
  longint first_valid [32];
  longint bundles_seen [32];
  longint port_pops [6][2];
  longint port_gap_max [2];
  bit track_gap;
  longint queue_port_last [2];
  longint starved [6];
  bit log_order;
  int order_log [2][$];
  longint order_at [2][$];

  // mixed-workload window, counted at the ports
  localparam int STARVED_SHOWN = 8;
  longint window_from;
  longint window_to;
  bit trace_mixed;
  longint window_offered [6][2];
  longint window_delivered [6];
  longint window_starved [6];
  longint starved_first [6][STARVED_SHOWN];
  longint window_requests;

  // literal collector
  typedef struct {
    int port;
    bit [3:0] wave;
    bit [4:0] ptr;
    bit release_it;
    bit check;
    bit [31:0] value;
    longint not_before;
    longint taken;
  } lit_request_t;

  // a handle per port, because Verilator mishandles queue methods called on an
  // array element with a computed index
  class lit_queue;
    lit_request_t items [$];
  endclass

  lit_queue lit_todo [2];
  lit_queue lit_flight [2];
  lit_request_t lit_current [2];
  bit lit_presenting [2];
  bit lit_hold [2];
  int lit_delay_max;
  int lit_resp_percent;
  ifu_literal_table literals;
  bit [31:0] keep_mask;
  lit_request_t kept [$];
  bit hammer_on;
  int hammer_port;
  lit_request_t hammer;
  longint lit_reads [2];
  bit exact_pointer_on;
  int exact_pointer [$];
  longint lit_compared;
  longint lit_unchecked;
  longint lit_late;
  longint lit_on_time;

  // redirect driver
  typedef struct {
    bit [4:0] wave;
    bit [1:0] kind;
    bit [44:0] pc;
  } redirect_t;

  typedef struct {
    int wave;
    ifu_expect slot;
  } branch_t;

  redirect_t redir_todo [$];
  redirect_t redir_current;
  bit redir_presenting;
  longint redir_not_before;
  longint redir_cycle;
  int redir_gap_percent;
  longint redir_wait;
  longint redir_wait_max;
  longint redirects_sent;
  int loops_left [32];
  bit hold_branches;
  branch_t deferred [$];
  bit [31:0] expected_fault;
  bit faults_allowed;

  // instruction-cache responder
  typedef struct {
    bit [42:0] addr;
    bit [10:0] tag;
    bit [255:0] data;
    bit error;
    longint due;
    bit stale;
  } fill_t;

  typedef struct {
    longint at;
    bit [42:0] addr;
    bit [10:0] tag;
  } request_t;

  fill_t fill_wait [$];
  fill_t fill_held [$];
  request_t request_log [$];
  bit hold_line [bit [42:0]];
  longint fill_cycle [bit [42:0]];
  fill_t fill_current;
  bit fill_presenting;
  int fill_latency_min;
  int fill_latency_max;
  bit fill_in_order;
  int req_ready_percent;
  // with req_ready_every above 0, ic_req_ready is high only in cycles of that period's phase
  int req_ready_every;
  int req_ready_phase;
  int hold_requests;
  int line_delay [bit [42:0]];
  bit [42:0] last_request [32];
  longint requests;
  longint wave_requests [32];
  longint fills;
  longint first_fill [32];
  bit [42:0] first_fill_addr [32];
  int outstanding_lines [32];
  int outstanding_max;

  // reset monitors
  int core_low;
  int core_high;
  int axi_low;
  longint core_release;

  // the core reset as its synchronizer passes it, and the edge that first sampled the pin high
  logic reset_sync [2];
  logic reset_sampled;
  longint release_edge;

  // waves whose single bundle the refusal model follows into R4
  bit probe_wave [32];

  // stale fills of the dropped run, and the preload that a second top may answer
  int stale_lines;
  bit dropped_preload_wanted;

  function automatic void agents_init();
    for (int q = 0; q < 6; q++) begin
      drain_stalls[q] = 0;
      stall_chance[q] = 0;
      stall_max[q] = 1;
      stall_left[q] = 0;
      force_stall[q] = 0;
      ready_while_empty[q] = 0;
      pop_allowance[q] = -1;
      head_seen[q] = 0;
      head_data[q] = 0;
      pops[q] = 0;
      starved[q] = 0;
    end
    pops_all = 0;
    for (int w = 0; w < 32; w++) begin
      first_valid[w] = -1;
      bundles_seen[w] = 0;
      loops_left[w] = 0;
      wave_requests[w] = 0;
      first_fill[w] = -1;
      first_fill_addr[w] = 0;
      last_request[w] = 0;
      outstanding_lines[w] = 0;
      probe_wave[w] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      lit_todo[p] = new();
      lit_flight[p] = new();
      lit_presenting[p] = 0;
      lit_hold[p] = 0;
      lit_reads[p] = 0;
      for (int q = 0; q < 6; q++)
        port_pops[q][p] = 0;
      port_gap_max[p] = 0;
      queue_port_last[p] = 0;
    end
    track_gap = 0;
    log_order = 0;
    window_from = -1;
    window_to = -1;
    window_requests = 0;
    for (int q = 0; q < 6; q++) begin
      window_offered[q] = '{0, 0};
      window_delivered[q] = 0;
      window_starved[q] = 0;
    end
    order_log[0].delete();
    order_log[1].delete();
    order_at[0].delete();
    order_at[1].delete();
    lit_delay_max = 0;
    lit_resp_percent = 100;
    keep_mask = 0;
    kept.delete();
    hammer_on = 0;
    hammer_port = 0;
    exact_pointer_on = 0;
    exact_pointer.delete();
    lit_compared = 0;
    lit_unchecked = 0;
    lit_late = 0;
    lit_on_time = 0;
    redir_todo.delete();
    redir_presenting = 0;
    redir_not_before = 0;
    redir_cycle = -1;
    redir_gap_percent = 0;
    redir_wait = 0;
    redir_wait_max = 0;
    redirects_sent = 0;
    hold_branches = 0;
    deferred.delete();
    expected_fault = 0;
    faults_allowed = 0;
    fill_wait.delete();
    fill_held.delete();
    request_log.delete();
    hold_line.delete();
    fill_cycle.delete();
    fill_presenting = 0;
    fill_latency_min = 4;
    fill_latency_max = 4;
    fill_in_order = 1;
    req_ready_percent = 100;
    req_ready_every = 0;
    req_ready_phase = 0;
    hold_requests = 0;
    line_delay.delete();
    requests = 0;
    fills = 0;
    outstanding_max = 0;
    core_low = 0;
    core_high = 0;
    axi_low = 0;
  endfunction

  // slot checks

  function automatic void push_redirect(int w, bit [1:0] kind, bit [44:0] pc);
    redirect_t r;
    r.wave = 5'(w);
    r.kind = kind;
    r.pc = pc;
    redir_todo.push_back(r);
  endfunction

  function automatic void resolve(int w, ifu_expect e);
    int action = int'(e.instr[27:24]);
    bit [44:0] target = {25'd0, e.instr[19:0]};
    branch_t b;
    if (hold_branches || action == ACT_HOLD) begin
      b.wave = w;
      b.slot = e;
      deferred.push_back(b);
      return;
    end
    case (action)
      ACT_LOOP: begin
        if (loops_left[w] > 0) begin
          loops_left[w]--;
          push_redirect(w, KIND_TAKEN, target);
        end else
          push_redirect(w, KIND_NOT_TAKEN, 0);
      end
      ACT_TAKEN: push_redirect(w, KIND_TAKEN, target);
      ACT_NOT_TAKEN: push_redirect(w, KIND_NOT_TAKEN, 0);
      ACT_STOP: push_redirect(w, KIND_STOP, 0);
      default: error($sformatf("wave %0d: branch with unknown action %0d", w, action));
    endcase
  endfunction

  // resolve branches held back, alternating ports
  function automatic void release_deferred();
    branch_t b;
    branch_t ordered [$];
    branch_t low [$];
    branch_t high [$];
    hold_branches = 0;
    foreach (deferred[k])
      if (deferred[k].wave < 16)
        low.push_back(deferred[k]);
      else
        high.push_back(deferred[k]);
    deferred.delete();
    while (low.size() != 0 || high.size() != 0) begin
      if (low.size() != 0)
        ordered.push_back(low.pop_front());
      if (high.size() != 0)
        ordered.push_back(high.pop_front());
    end
    foreach (ordered[k])
      resolve(ordered[k].wave, ordered[k].slot);
  endfunction

  function automatic void lit_push(int port, int w, bit [4:0] ptr, bit release_it, bit [31:0] value, int delay);
    lit_request_t r;
    lit_queue list;
    r.port = port;
    r.wave = 4'(w);
    r.ptr = ptr;
    r.release_it = release_it;
    r.check = 1;
    r.value = value;
    r.not_before = cycle + delay;
    list = lit_todo[port];
    list.items.push_back(r);
  endfunction

  function automatic void check_slot(int q, bit [63:0] data);
    string why;
    ifu_expect e;
    int w = int'(data[36:32]);
    int port = w / 16;
    bit [4:0] ptr = data[41:37];
    e = model.match(q, data, why);
    if (e == null) begin
      error($sformatf("%s entry %s: %s", queue_name(q), entry_text(data), why));
      return;
    end
    if (first_valid[w] < 0)
      first_valid[w] = cycle;
    if (e.first)
      bundles_seen[w]++;
    if (!e.bundle.counted && !probe_wave[w])
      refusals.bundle_seen(port);
    e.bundle.counted = 1;
    // a probe's salu slot enters an empty salu queue, so its head shows the accept cycle
    if (probe_wave[w] && q == SALU && refusals.accepted_at[port] != cycle - 2)
      error($sformatf("wave %0d: probe bundle accepted in cycle %0d, the refusal model accepts it in cycle %0d", w,
                      cycle - 2, refusals.accepted_at[port]));
    if (e.first && !e.fault && in_window())
      for (int i = 0; i < e.bundle.slots; i++)
        window_offered[e.bundle.queue[i]][port]++;
    if (e.fault)
      expected_fault[w] = 1;
    if (e.literal_valid) begin
      why = model.check_pointer(e, ptr);
      if (why != "")
        error($sformatf("wave %0d pc %04h: %s", w, e.pc_bits, why));
      if (literals.in_use(w, int'(ptr)))
        error($sformatf("wave %0d: literal pointer %0d handed out while still in use", w, ptr));
      if (exact_pointer_on) begin
        if (exact_pointer.size() == 0)
          error($sformatf("wave %0d: literal at pointer %0d beyond the allocation sequence", w, ptr));
        else if (int'(ptr) != exact_pointer[0])
          error($sformatf("wave %0d pc %04h: literal at pointer %0d, allocation rule gives %0d", w, e.pc_bits, ptr, exact_pointer[0]));
        if (exact_pointer.size() != 0)
          void'(exact_pointer.pop_front());
      end
      literals.take(w, int'(ptr), e.literal);
      if (keep_mask[w]) begin
        lit_request_t r;
        r.port = port;
        r.wave = 4'(w);
        r.ptr = ptr;
        r.release_it = 1;
        r.check = 1;
        r.value = e.literal;
        r.not_before = 0;
        kept.push_back(r);
        lit_push(port, w, ptr, 0, e.literal, $urandom_range(0, lit_delay_max));
      end else
        lit_push(port, w, ptr, 1, e.literal, $urandom_range(0, lit_delay_max));
    end
    if (q == SALU && !e.fault && e.instr[31])
      resolve(w, e);
  endfunction

  // per-cycle agents, all acting on the falling edge of core_clk

  function automatic bit in_window();
    return cycle >= window_from && cycle < window_to;
  endfunction

  function automatic bit drain_ready(int q);
    if (force_stall[q] || pop_allowance[q] == 0)
      return 0;
    if (!drain_stalls[q])
      return 1;
    if (stall_left[q] > 0) begin
      stall_left[q]--;
      return 0;
    end
    if ($urandom_range(1, 100) <= stall_chance[q]) begin
      stall_left[q] = $urandom_range(1, stall_max[q]) - 1;
      return 0;
    end
    return 1;
  endfunction

  // outputs are not judged while core_rst_n is low, and nothing is taken from them. A drain
  // that is ready on an empty head stays so through the reset.
  task automatic drains();
    for (int q = 0; q < 6; q++) begin
      if (core_rst_n !== 1'b1) begin
        q_ready[q] = ready_while_empty[q] && q_valid[q] !== 1'b1;
        head_seen[q] = 0;
        continue;
      end
      q_ready[q] = ready_while_empty[q] ? q_valid[q] !== 1'b1 : drain_ready(q);
      if (q_valid[q] === 1'b1) begin
        if (!head_seen[q]) begin
          head_seen[q] = 1;
          head_data[q] = q_data[q];
          check_slot(q, q_data[q]);
        end else if (q_data[q] !== head_data[q])
          error($sformatf("%s head changed while waiting: %s then %s", queue_name(q),
                          entry_text(head_data[q]), entry_text(q_data[q])));
        if (q_ready[q]) begin
          int w = int'(q_data[q][36:32]);
          head_seen[q] = 0;
          if (pop_allowance[q] > 0)
            pop_allowance[q]--;
          pops[q]++;
          pops_all++;
          port_pops[q][w / 16]++;
          if (log_order && q < 2) begin
            order_log[q].push_back(w);
            order_at[q].push_back(cycle);
          end
          if (track_gap && q == 0) begin
            if (queue_port_last[w / 16] != 0 && cycle - queue_port_last[w / 16] > port_gap_max[w / 16])
              port_gap_max[w / 16] = cycle - queue_port_last[w / 16];
            queue_port_last[w / 16] = cycle;
          end
        end
      end else begin
        if (head_seen[q])
          error($sformatf("%s valid fell without a pop", queue_name(q)));
        if (q_ready[q])
          starved[q]++;
      end
    end
  endtask

  // pops and starved cycles of the window, and the optional per-cycle trace
  task automatic window_monitor();
    string line;
    if (!in_window() || core_rst_n !== 1'b1)
      return;
    for (int q = 0; q < 6; q++)
      if (q_ready[q] && q_valid[q] === 1'b1)
        window_delivered[q]++;
      else if (q_ready[q]) begin
        if (window_starved[q] < STARVED_SHOWN)
          starved_first[q][window_starved[q]] = cycle;
        window_starved[q]++;
      end
    if (!trace_mixed)
      return;
    if (cycle == window_from)
      $display("mixed trace: cycle, edge (ns) that ends it, then valid and ready of valu0 valu1 sfu tex salu exp");
    line = $sformatf("mixed trace %0d %0.3f", cycle, $realtime + period_ns / 2.0);
    for (int q = 0; q < 6; q++)
      line = {line, $sformatf(" %s %0d%0d", queue_name(q), q_valid[q] === 1'b1, q_ready[q])};
    $display("%s", line);
  endtask

  task automatic literal_ports();
    lit_queue todo;
    lit_queue flight;
    for (int p = 0; p < 2; p++) begin
      todo = lit_todo[p];
      flight = lit_flight[p];
      // responses
      lit_resp_ready[p] = core_rst_n === 1'b1 && $urandom_range(1, 100) <= lit_resp_percent;
      if (lit_resp_valid[p] === 1'b1 && lit_resp_ready[p]) begin
        if (flight.items.size() == 0)
          error($sformatf("lit%0d response with no request outstanding", p));
        else begin
          lit_request_t r = flight.items.pop_front();
          bit [63:0] want = {{32{r.value[31]}}, r.value};
          if (r.check) begin
            lit_compared++;
            if (lit_resp_data[p] !== want)
              error($sformatf("lit%0d wave %0d pointer %0d: read %016h, expected %016h", p, r.wave, r.ptr,
                              lit_resp_data[p], want));
          end else
            lit_unchecked++;
          if (cycle - r.taken < 3)
            error($sformatf("lit%0d wave %0d pointer %0d: response %0d cycles after the request", p, r.wave, r.ptr,
                            cycle - r.taken));
          else if (lit_resp_percent == 100 && cycle - r.taken == 3)
            lit_on_time++;
          else if (lit_resp_percent == 100)
            lit_late++;
        end
      end

      // requests
      if (!lit_presenting[p]) begin
        if (!lit_hold[p] && todo.items.size() != 0 && todo.items[0].not_before <= cycle) begin
          lit_current[p] = todo.items.pop_front();
          lit_presenting[p] = 1;
        end else if (hammer_on && hammer_port == p) begin
          lit_current[p] = hammer;
          lit_presenting[p] = 1;
        end
      end
      lit_req_valid[p] = lit_presenting[p];
      lit_req_wave[p] = lit_current[p].wave;
      lit_req_ptr[p] = lit_current[p].ptr;
      lit_req_release[p] = lit_current[p].release_it;
      if (lit_presenting[p] && lit_req_ready[p] === 1'b1) begin
        lit_current[p].taken = cycle;
        flight.items.push_back(lit_current[p]);
        lit_reads[p]++;
        if (lit_current[p].release_it)
          literals.free(16 * p + int'(lit_current[p].wave), int'(lit_current[p].ptr));
        lit_presenting[p] = 0;
      end
    end
  endtask

  task automatic redirect_driver();
    if (!redir_presenting && redir_todo.size() != 0 && cycle >= redir_not_before && $urandom_range(1, 100) > redir_gap_percent) begin
      redir_current = redir_todo.pop_front();
      redir_presenting = 1;
      redir_wait = 0;
    end
    redir_valid = redir_presenting;
    redir_wave = redir_current.wave;
    redir_pc = redir_current.pc;
    redir_kind = redir_current.kind;
    if (redir_presenting) begin
      if (redir_ready === 1'b1) begin
        model.redirect(int'(redir_current.wave), redir_current.kind, redir_current.pc);
        if (redir_current.kind != KIND_STOP && !probe_wave[redir_current.wave])
          refusals.unknown();
        redir_cycle = cycle;
        redirects_sent++;
        redir_presenting = 0;
      end else begin
        redir_wait++;
        if (redir_wait > redir_wait_max)
          redir_wait_max = redir_wait;
      end
    end
  endtask

  task automatic responder();
    fill_t f;
    int pick;
    int w;

    // requests
    if (req_ready_every > 0)
      ic_req_ready = core_rst_n === 1'b1 && cycle % req_ready_every == req_ready_phase;
    else
      ic_req_ready = core_rst_n === 1'b1 && $urandom_range(1, 100) <= req_ready_percent;
    if (ic_req_valid === 1'b1 && ic_req_ready) begin
      w = int'(ic_req_tag[7:3]);
      if (ic_req_tag[2:0] != ic_req_addr[2:0])
        error($sformatf("line request for %0h carries slot %0d", ic_req_addr, ic_req_tag[2:0]));
      f.addr = ic_req_addr;
      f.tag = ic_req_tag;
      f.data = image.line(ic_req_addr);
      f.error = image.line_error(ic_req_addr);
      f.stale = 0;
      last_request[w] = ic_req_addr;
      f.due = cycle + $urandom_range(fill_latency_min, fill_latency_max);
      if (line_delay.exists(ic_req_addr)) begin
        f.due += line_delay[ic_req_addr];
        line_delay.delete(ic_req_addr);
      end
      begin
        request_t logged;
        logged.at = cycle;
        logged.addr = ic_req_addr;
        logged.tag = ic_req_tag;
        request_log.push_back(logged);
      end
      requests++;
      if (in_window())
        window_requests++;
      wave_requests[w]++;
      outstanding_lines[w]++;
      if (outstanding_lines[w] > outstanding_max)
        outstanding_max = outstanding_lines[w];
      if (hold_line.exists(ic_req_addr)) begin
        hold_line.delete(ic_req_addr);
        fill_held.push_back(f);
      end else if (hold_requests > 0) begin
        hold_requests--;
        fill_held.push_back(f);
      end else begin
        if (fill_in_order && fill_wait.size() != 0 && f.due < fill_wait[fill_wait.size() - 1].due)
          f.due = fill_wait[fill_wait.size() - 1].due;
        fill_wait.push_back(f);
      end
    end

    // fills
    if (!fill_presenting) begin
      pick = -1;
      foreach (fill_wait[k])
        if (fill_wait[k].due <= cycle && (pick < 0 || fill_wait[k].due < fill_wait[pick].due))
          pick = k;
      if (pick >= 0) begin
        fill_current = fill_wait[pick];
        fill_wait.delete(pick);
        fill_presenting = 1;
      end
    end
    ic_fill_valid = fill_presenting;
    ic_fill_addr = fill_current.addr;
    ic_fill_tag = fill_current.tag;
    ic_fill_data = fill_current.data;
    ic_fill_error = fill_current.error;
    if (fill_presenting && ic_fill_ready === 1'b1) begin
      w = int'(fill_current.tag[7:3]);
      fill_cycle[fill_current.addr] = cycle;
      if (fill_current.stale)
        drops.dropped(cycle);
      fills++;
      if (outstanding_lines[w] > 0)
        outstanding_lines[w]--;
      if (first_fill[w] < 0) begin
        first_fill[w] = cycle;
        first_fill_addr[w] = fill_current.addr;
      end
      fill_presenting = 0;
    end
  endtask

  // no transfer while the logic behind a port is in reset
  task automatic reset_monitor();
    if (core_rst_n === 1'b0) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_high == 0)
        core_release = cycle;
      core_low = 0;
      core_high++;
    end
    if (core_high >= 10 && ic_fill_ready !== 1'b1)
      error("ic_fill_ready is low out of reset");
    if (axi_rst_n === 1'b0)
      axi_low++;
    else
      axi_low = 0;
    if (core_low >= 5) begin
      if (ic_fill_ready !== 1'b0 || redir_ready !== 1'b0 || lit_req_ready[0] !== 1'b0 || lit_req_ready[1] !== 1'b0)
        error("a core ready is not low during core reset");
      if (ic_req_valid !== 1'b0 || lit_resp_valid[0] !== 1'b0 || lit_resp_valid[1] !== 1'b0)
        error("a core valid is not low during core reset");
      for (int q = 0; q < 6; q++)
        if (q_valid[q] !== 1'b0)
          error($sformatf("q_%s_valid is not low during core reset", queue_name(q)));
    end
    if ((core_low >= 10 || axi_low >= 10) && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      if (axi_low >= 10)
        error("an AXI ready is not low during AXI reset");
      else
        error("an AXI ready is not low during core reset");
    end
  endtask

  always @(negedge core_clk) begin
    if (!finished) begin
      reset_monitor();
      drains();
      window_monitor();
      literal_ports();
      redirect_driver();
      responder();
      if (cycle > cycle_limit)
        fatal($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    end
  end

  // refusal model, stepped at every edge, with the two flops of the core reset synchronizer
  always @(posedge core_clk) begin
    bit [5:0] pop;
    string why;
    if (!finished && refusals != null) begin
      for (int q = 0; q < 6; q++)
        pop[q] = q_valid[q] === 1'b1 && q_ready[q] === 1'b1;
      why = refusals.advance(cycle, reset_sync[1] !== 1'b0, pop);
      if (why != "")
        error(why);
    end
    if (!finished && drops != null)
      drops.advance(cycle, reset_sync[1] !== 1'b0);
    if (core_rst_n === 1'b1 && reset_sampled !== 1'b1)
      release_edge = cycle;
    reset_sampled <= core_rst_n;
    reset_sync[0] <= core_rst_n !== 1'b1;
    reset_sync[1] <= reset_sync[0];
  end

  // sequencer tasks

  task automatic step(int n = 1);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic axi_sync();
    do
      @(negedge core_clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_awaddr = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_araddr = 0;
  endtask

  // address and data handshakes only
  task automatic axi_write_request(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                   int aw_delay = 0, int w_delay = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int n = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    axi_sync();
    while (!(aw_done && w_done)) begin
      if (w_done && s_axi_wready === 1'b1)
        error($sformatf("wready high after the data of a write to %03h was taken", address));
      if (aw_done && s_axi_awready === 1'b1)
        error($sformatf("awready high after the address of a write to %03h was taken", address));
      s_axi_awvalid = !aw_done && n >= aw_delay;
      s_axi_wvalid = !w_done && n >= w_delay;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      n++;
      if (n > 300)
        fatal($sformatf("AXI write to %03h not accepted", address));
      axi_sync();
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
  endtask

  // a write cut short by the caller after the given number of core cycles
  task automatic axi_write_cut(bit [11:0] address, bit [31:0] data, int cycles);
    bit aw_done = 0;
    bit w_done = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    axi_sync();
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    for (int n = 0; n < cycles; n++) begin
      if (axi_clk === 1'b0) begin
        if (aw_done)
          s_axi_awvalid = 0;
        if (w_done)
          s_axi_wvalid = 0;
        aw_done = s_axi_awvalid && s_axi_awready === 1'b1;
        w_done = s_axi_wvalid && s_axi_wready === 1'b1;
      end
      step();
    end
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int n = 0;
    axi_write_request(address, data, strobe, aw_delay, w_delay);
    forever begin
      if (core_rst_n === 1'b1 && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
        error($sformatf("awready or wready high while the write to %03h is in progress", address));
      s_axi_bready = n >= b_delay;
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      n++;
      if (n > 300)
        fatal($sformatf("AXI write to %03h got no response", address));
      axi_sync();
    end
    axi_sync();
    s_axi_bready = 0;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          input int r_delay = 0, input bit aligned = 0);
    int n = 0;
    s_axi_araddr = address;
    if (!aligned)
      axi_sync();
    s_axi_arvalid = 1;
    while (s_axi_arready !== 1'b1) begin
      n++;
      if (n > 300)
        fatal($sformatf("AXI read of %03h not accepted", address));
      axi_sync();
    end
    axi_sync();
    s_axi_arvalid = 0;
    n = 0;
    forever begin
      if (core_rst_n === 1'b1 && s_axi_arready === 1'b1)
        error($sformatf("arready high while the read of %03h is in progress", address));
      s_axi_rready = n >= r_delay;
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      n++;
      if (n > 300)
        fatal($sformatf("AXI read of %03h got no response", address));
      axi_sync();
    end
    axi_sync();
    s_axi_rready = 0;
  endtask

  // write that must answer OKAY and update the register model
  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== (csr.mapped(address) ? RESP_OKAY : RESP_SLVERR))
      error($sformatf("write to %03h answered %0d", address, response));
    csr.write(address, data, strobe);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      error($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] want, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data !== want)
      error($sformatf("register %03h%s reads %08h, expected %08h", address, what, data, want));
  endtask

  task automatic reg_expect_model(bit [11:0] address);
    bit [31:0] want;
    if (!csr.known(address, want))
      fatal("register without a model value");
    reg_expect(address, want);
  endtask

  task automatic core_reset_begin();
    core_rst_n = 0;
  endtask

  // state the bench drops when the core domain resets
  task automatic core_reset_effects();
    model.core_reset();
    csr.reset();
    for (int q = 0; q < 6; q++) begin
      head_seen[q] = 0;
      pops[q] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      lit_todo[p] = new();
      lit_flight[p] = new();
      lit_presenting[p] = 0;
    end
    literals.clear();
    kept.delete();
    hammer_on = 0;
    redir_todo.delete();
    redir_presenting = 0;
    deferred.delete();
    expected_fault = 0;
    for (int w = 0; w < 32; w++)
      outstanding_lines[w] = 0;
  endtask

  task automatic reset_all();
    core_rst_n = 0;
    axi_rst_n = 0;
    axi_idle();
    step(12);
    core_reset_effects();
    axi_sync();
    core_rst_n = 1;
    axi_rst_n = 1;
    step(12);
  endtask

  task automatic launch(int w, bit [44:0] pc, int loops = 0);
    loops_left[w] = loops;
    push_redirect(w, KIND_LAUNCH, pc);
  endtask

  function automatic bit queues_empty();
    for (int q = 0; q < 6; q++)
      if (q_valid[q] === 1'b1)
        return 0;
    return 1;
  endfunction

  function automatic bit bench_quiet();
    return redir_todo.size() == 0 && !redir_presenting && lit_todo[0].items.size() == 0 &&
           lit_todo[1].items.size() == 0 && lit_flight[0].items.size() == 0 && lit_flight[1].items.size() == 0 &&
           !lit_presenting[0] && !lit_presenting[1] &&
           queues_empty();
  endfunction

  // everything delivered and answered
  task automatic wait_drain(int limit = 20000, bit allow_deferred = 0);
    int quiet = 0;
    int n = 0;
    while (quiet < 24) begin
      step();
      n++;
      if (bench_quiet() && (allow_deferred || deferred.size() == 0) && (n % 8 == 0 ? model.outstanding() == 0 : quiet > 0))
        quiet++;
      else
        quiet = 0;
      if (n > limit) begin
        model.report_outstanding();
        fatal($sformatf("drain did not complete in %0d cycles (redirects waiting %0d)", limit, redir_todo.size()));
      end
    end
    refusal_settle();
  endtask

  // with every wave idle or parked and the queues drained, no bundle is left in R4
  function automatic void refusal_settle();
    string why;
    bit parked;
    for (int w = 0; w < 32; w++) begin
      parked = model.track[w].parked();
      if (!model.track[w].idle && !parked)
        return;
    end
    why = refusals.settle();
    if (why != "")
      error(why);
  endfunction

  task automatic final_checks();
    string why;
    hammer_on = 0;
    release_kept_all();
    wait_drain();
    sync_fault();
    if (csr.fault != 0 && !faults_allowed)
      error($sformatf("fault slots from waves %08h in a run without faults", csr.fault));
    reg_expect_model(REG_FAULT);
    why = model.final_check();
    if (why != "")
      error(why);
    why = literals.leftover();
    if (why != "")
      error(why);
  endtask

  // release every literal read so far without release
  function automatic void release_kept_all();
    while (kept.size() != 0) begin
      lit_request_t r = kept.pop_front();
      r.not_before = cycle;
      lit_push(r.port, 16 * r.port + int'(r.wave), r.ptr, r.release_it, r.value, 0);
    end
    keep_mask = 0;
  endfunction

  // runs

  task automatic launch_workload(bit [44:0] offset = 0);
    for (int i = 0; i < 16; i++)
      for (int p = 0; p < 2; p++) begin
        int w = 16 * p + i;
        launch(w, region(w) + offset + 45'(w % 4), 1000000);
      end
  endtask

  task automatic build_workload();
    for (int w = 0; w < 32; w++)
      void'(code.balanced_loop(region(w) + 45'(w % 4), 6, 2, w % 3));
  endtask

  // the shuffled loops lie apart from the mixed ones, which the burst runs again
  localparam bit [44:0] SHUFFLED_OFFSET = 45'h100;

  task automatic build_shuffled_workload();
    for (int w = 0; w < 32; w++)
      void'(code.shuffled_loop(region(w) + SHUFFLED_OFFSET + 45'(w % 4), 2));
  endtask

  task automatic stop_loops();
    for (int w = 0; w < 32; w++)
      loops_left[w] = 0;
  endtask

  task automatic snapshot_sum(output longint slots, output longint cycles_value, input bit take = 1);
    bit [31:0] data;
    if (take)
      snapshot();
    slots = 0;
    for (int q = 0; q < 6; q++) begin
      reg_read(REG_SNAP_SLOTS + 12'(4 * q), data);
      slots += data;
    end
    reg_read(REG_SNAP_CYCLES, data);
    cycles_value = data;
  endtask

  // slots accepted from the release of 32 parked waves until offset cycles later
  task automatic burst_experiment(int offset, output longint slots, output longint cycles_value);
    longint parked_slots;
    longint parked_cycles;
    longint from;
    longint to;
    longint placed;

    // identical start for both experiments
    core_reset_begin();
    step(12);
    core_reset_effects();
    axi_sync();
    core_rst_n = 1;
    step(12);
    launch_workload();
    step(600);
    hold_branches = 1;
    wait_drain(20000, 1);
    if (deferred.size() != 32)
      error($sformatf("burst setup: %0d of 32 waves parked", deferred.size()));
    snapshot_sum(parked_slots, parked_cycles);
    axi_sync();
    release_deferred();
    step(offset);
    from = cycle;
    axi_write_request(REG_SNAPSHOT, 32'h1, 4'hf);
    stop_loops();
    s_axi_bready = 1;
    while (s_axi_bvalid !== 1'b1)
      axi_sync();
    axi_sync();
    s_axi_bready = 0;
    to = cycle;
    snapshot_sum(slots, cycles_value, 0);
    refusal_check(from, to, placed);
    slots -= parked_slots;
    cycles_value -= parked_cycles;
    $display("burst snapshot %0d cycles after the release: %0d slots in %0d cycles since the parked snapshot", offset, slots,
             cycles_value);
    wait_drain();
  endtask

  task automatic build_split_workload();
    for (int w = 0; w < 32; w++)
      void'(code.port_loop(region(w) + 45'(w % 4), w / 16, 2, w % 3));
  endtask

  // slots delivered per 1000 cycles over a steady window of 2000 cycles after warm-up
  task automatic steady_rate(string what, output longint rate);
    longint start_pops;
    longint start_requests;
    longint start_starved;
    step(800);
    start_pops = pops_all;
    start_requests = requests;
    start_starved = 0;
    for (int q = 0; q < 6; q++)
      start_starved += starved[q];
    step(2000);
    rate = (pops_all - start_pops) * 1000 / 2000;
    for (int q = 0; q < 6; q++)
      start_starved -= starved[q];
    $display("%s: %0d slots in 2000 cycles, %0d drain cycles with an empty queue", what, pops_all - start_pops,
             -start_starved);
    if (requests != start_requests)
      error($sformatf("%s: resident loops made %0d line requests in the steady window", what, requests - start_requests));
  endtask

  // the offer is counted from the templates of the bundles whose first slot is taken in the window
  localparam int MIXED_WARMUP = 800;
  localparam int MIXED_WINDOW = 10000;

  task automatic mixed_rate(string what, output real rate);
    longint offered [2] = '{0, 0};
    longint delivered = 0;
    string starved_text;
    for (int q = 0; q < 6; q++) begin
      window_offered[q] = '{0, 0};
      window_delivered[q] = 0;
      window_starved[q] = 0;
    end
    window_requests = 0;
    window_from = cycle + MIXED_WARMUP;
    window_to = window_from + MIXED_WINDOW;
    while (cycle <= window_to)
      step();

    // summary per queue
    for (int q = 0; q < 6; q++) begin
      offered[0] += window_offered[q][0];
      offered[1] += window_offered[q][1];
      delivered += window_delivered[q];
    end
    rate = real'(delivered) * 1000.0 / MIXED_WINDOW;
    $display("%s: %0d slots in %0d cycles, cycles %0d to %0d", what, delivered, MIXED_WINDOW, window_from,
             window_to - 1);
    for (int q = 0; q < 6; q++) begin
      starved_text = "";
      for (int k = 0; k < STARVED_SHOWN && k < window_starved[q]; k++)
        starved_text = {starved_text, k == 0 ? ", first in cycles" : "", $sformatf(" %0d", starved_first[q][k])};
      $display("  %s: offered %0d by port 0 and %0d by port 1, %0d delivered, %0d starved%s", queue_name(q),
               window_offered[q][0], window_offered[q][1], window_delivered[q], window_starved[q], starved_text);
    end

    // each port offers every queue a sixth of its slots, within 1% for the bundles cut at the window's ends
    for (int p = 0; p < 2; p++)
      for (int q = 0; q < 6; q++)
        if (window_offered[q][p] * 600 < offered[p] * 99 || window_offered[q][p] * 600 > offered[p] * 101)
          error($sformatf("%s: port %0d offered %s %0d of its %0d slots, not a sixth", what, p, queue_name(q),
                          window_offered[q][p], offered[p]));
    if (window_requests != 0)
      error($sformatf("%s: resident loops made %0d line requests in the steady window", what, window_requests));
  endtask

  task automatic run_workload();
    longint rate;
    real mixed;
    real shuffled;
    longint starved_before [6];
    longint slots [2];
    longint cycles_value [2];
    cycle_limit = 60000;

    // split rate, port 0 on valu0, sfu and salu, port 1 on valu1, tex and exp
    build_split_workload();
    launch_workload();
    steady_rate("split mix", rate);
    $display("FIGURE split_slots_per_kcycle %0d", rate);

    // the queues are full at this load, so a stall of half the queue depth on one unit of
    // each port costs those units' own slots and leaves no other queue empty; every stall
    // leaves the port's other queues that much lower, so there is one
    step(60);
    for (int k = 0; k < 6; k++)
      starved_before[k] = starved[k];
    force_stall[2] = 1;
    force_stall[3] = 1;
    step(queue_depth / 2);
    force_stall[2] = 0;
    force_stall[3] = 0;
    step(200);
    for (int k = 0; k < 6; k++)
      if (starved[k] != starved_before[k])
        error($sformatf("%s ran empty for %0d cycles after a stall of %0d cycles on sfu and tex", queue_name(k),
                        starved[k] - starved_before[k], queue_depth / 2));
    $display("ride-out: sfu and tex stalled for %0d cycles, no queue ran empty", queue_depth / 2);
    stop_loops();
    final_checks();
    snapshot();
    wait_responder_idle();

    // sustained rate, both ports naming every queue with equal shares
    build_workload();
    launch_workload();
    mixed_rate("mixed workload", mixed);
    $display("FIGURE slots_per_kcycle %.1f", mixed);
    stop_loops();
    final_checks();
    snapshot();
    wait_responder_idle();

    // the same equal shares, with each wave's queue sets drawn at random
    build_shuffled_workload();
    launch_workload(SHUFFLED_OFFSET);
    mixed_rate("shuffled mix", shuffled);
    $display("FIGURE shuffled_slots_per_kcycle %.1f", shuffled);
    stop_loops();
    final_checks();
    snapshot();

    // burst from two identical starts that differ only in the snapshot time; eight slots
    // in and six out fill the queues in about three times their depth, so the window
    // stays well inside that
    burst_experiment(12, slots[0], cycles_value[0]);
    final_checks();
    burst_experiment(12 + queue_depth, slots[1], cycles_value[1]);
    final_checks();
    if (cycles_value[1] <= cycles_value[0])
      error("SNAP_CYCLES did not advance between the burst snapshots");
    else
      $display("FIGURE burst_slots_per_kcycle %0d", (slots[1] - slots[0]) * 1000 / (cycles_value[1] - cycles_value[0]));
  endtask

  task automatic run_latency();
    int worst = 0;
    int sample;
    bit [44:0] pc;
    int waves [4] = '{0, 16, 9, 27};
    cycle_limit = 20000;
    for (int k = 0; k < 4; k++) begin
      int w = waves[k];
      pc = region(w) + 45'(k);
      void'(code.emit(pc, code.tpl(VALU0, 0, 0, 0, 0)));
      void'(code.emit(pc + 1, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    end
    for (int k = 0; k < 4; k++) begin
      int w = waves[k];
      first_fill[w] = -1;
      first_valid[w] = -1;
      launch(w, region(w) + 45'(k));
      wait_drain();
      if (first_fill_addr[w] != (region(w) + 45'(k)) >> 2)
        error($sformatf("wave %0d: first fill was line %0h", w, first_fill_addr[w]));
      sample = int'(first_valid[w] - first_fill[w] - 3);
      $display("latency wave %0d: fill at %0d, first queue valid at %0d, %0d cycles", w, first_fill[w], first_valid[w], sample);
      if (sample > worst)
        worst = sample;
    end
    $display("FIGURE latency_cycles %0d", worst);
    final_checks();
  endtask

  // fault bits seen so far join the register model
  function automatic void sync_fault();
    csr.fault |= expected_fault;
    expected_fault = 0;
  endfunction

  task automatic expect_slverr(bit [11:0] address);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_SLVERR || data !== 0)
      error($sformatf("read of %03h answered %0d with %08h, expected SLVERR and 0", address, response, data));
    axi_write(address, 32'hffff_ffff, 4'hf, response);
    if (response !== RESP_SLVERR)
      error($sformatf("write to %03h answered %0d, expected SLVERR", address, response));
  endtask

  task automatic check_config();
    for (int r = 0; r < 4; r++)
      reg_expect_model(REG_WEIGHT + 12'(4 * r));
    for (int q = 0; q < 6; q++)
      reg_expect_model(REG_THRESH + 12'(4 * q));
  endtask

  task automatic snapshot();
    longint placed;
    snapshot_placed(placed);
  endtask

  task automatic snapshot_placed(output longint placed);
    longint from = cycle;
    reg_write(REG_SNAPSHOT, 32'h0);
    refusal_check(from, cycle, placed);
  endtask

  // The refusal reads run in a process of their own, because Verilator inlines every call
  // of a task and each snapshot would otherwise carry them
  bit refusal_check_due;
  longint refusal_check_from;
  longint refusal_check_to;
  longint refusal_check_edge;

  initial begin
    refusal_check_due = 0;
    forever begin
      wait (refusal_check_due);
      check_refusals(refusal_check_from, refusal_check_to, refusal_check_edge);
      refusal_check_due = 0;
    end
  end

  task automatic refusal_check(longint from, longint to, output longint placed);
    refusal_check_from = from;
    refusal_check_to = to;
    refusal_check_due = 1;
    wait (!refusal_check_due);
    placed = refusal_check_edge;
  endtask

  // SNAP_CYCLES places the snapshot edge, which must fall inside its write
  task automatic check_refusals(longint from, longint to, output longint edge_found);
    bit [31:0] count;
    bit [31:0] value [2];
    string why;
    string text;
    reg_read(REG_SNAP_CYCLES, count);
    edge_found = longint'(count) + release_edge + 2;
    if (edge_found < from || edge_found > to)
      error($sformatf("SNAP_CYCLES %08h puts the snapshot at edge %0d, outside its write from %0d to %0d", count,
                      edge_found, from, to));
    reg_read(REG_SNAP_REFUSED, value[0]);
    reg_read(REG_SNAP_REFUSED + 12'h4, value[1]);
    why = refusals.check_snapshot(edge_found, value, text);
    $display("refusal snapshot at edge %0d:%s", edge_found, text);
    if (why != "")
      error($sformatf("snapshot at edge %0d:%s", edge_found, why));
  endtask

  task automatic expect_snapshot_clear(string when);
    for (int q = 0; q < 6; q++)
      reg_expect(REG_SNAP_SLOTS + 12'(4 * q), 0, $sformatf(" (SNAP_SLOTS%0d %s)", q, when));
    reg_expect(REG_SNAP_CYCLES, 0, $sformatf(" (SNAP_CYCLES %s)", when));
    for (int p = 0; p < 2; p++)
      reg_expect(REG_SNAP_REFUSED + 12'(4 * p), 0, $sformatf(" (SNAP_REFUSED%0d %s)", p, when));
  endtask

  task automatic run_regs();
    bit [31:0] data;
    bit [31:0] status;
    bit [1:0] response;
    bit [11:0] unmapped [12] = '{12'h004, 12'h008, 12'h00c, 12'h038, 12'h03c, 12'h04c, 12'h054, 12'h05c,
                                 12'h07c, 12'h088, 12'h400, 12'hffc};
    bit [11:0] misaligned [8] = '{12'h001, 12'h012, 12'h023, 12'h046, 12'h051, 12'h07b, 12'h082, 12'h087};
    int clamp_values [11] = '{0, 1, 2, 3, 7, 12, 23, 24, 25, 30, 31};
    bit [11:0] read_only [10] = '{REG_INFO, REG_STATUS, REG_SNAP_SLOTS, 12'h064, 12'h068, 12'h06c, 12'h074,
                                  REG_SNAP_CYCLES, REG_SNAP_REFUSED, 12'h084};
    bit [44:0] pc;
    bit [44:0] other;
    longint a;
    longint b;
    bit [31:0] cycles_a;
    bit [31:0] cycles_b;
    int faulting [4] = '{0, 3, 17, 31};
    bit held;
    cycle_limit = 40000;
    faults_allowed = 1;

    // reset values
    reg_expect(REG_INFO, csr.info(), " (INFO)");
    check_config();
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_FAULT, 0);
    reg_expect(REG_DROPPED, 0);
    expect_snapshot_clear("after reset");

    // core reset alone, released between two axi_clk edges
    core_reset_begin();
    step(12);
    core_reset_effects();
    axi_sync();
    step();
    core_rst_n = 1;
    step(12);
    expect_snapshot_clear("after a core reset alone");

    // unmapped and misaligned addresses
    foreach (unmapped[k])
      expect_slverr(unmapped[k]);
    foreach (misaligned[k])
      expect_slverr(misaligned[k]);
    check_config();

    // weights with every strobe pattern
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), $urandom());
    check_config();
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write(REG_WEIGHT + 12'h4, $urandom(), 4'(strobe));
      reg_expect_model(REG_WEIGHT + 12'h4);
    end
    for (int r = 0; r < 4; r++)
      for (int strobe = 0; strobe < 16; strobe++) begin
        reg_write(REG_WEIGHT + 12'(4 * r), 32'hffff_ffff);
        reg_write(REG_WEIGHT + 12'(4 * r), 32'h0, 4'(strobe));
        reg_expect_model(REG_WEIGHT + 12'(4 * r));
        reg_write(REG_WEIGHT + 12'(4 * r), 32'h0, 4'(~strobe));
        reg_write(REG_WEIGHT + 12'(4 * r), 32'hffff_ffff, 4'(strobe));
        reg_expect_model(REG_WEIGHT + 12'(4 * r));
      end

    // threshold clamping and strobes
    foreach (clamp_values[k]) begin
      reg_write(REG_THRESH + 12'(4 * (k % 6)), 32'(clamp_values[k]));
      reg_expect_model(REG_THRESH + 12'(4 * (k % 6)));
    end
    reg_write(REG_THRESH, 32'd9, 4'b1110);
    reg_write(REG_THRESH, 32'd9, 4'b0000);
    reg_expect_model(REG_THRESH);

    // read-only registers ignore writes
    foreach (read_only[k]) begin
      axi_write(read_only[k], 32'hffff_ffff, 4'hf, response);
      if (response !== RESP_OKAY)
        error($sformatf("write to read-only %03h answered %0d", read_only[k], response));
    end
    reg_expect(REG_INFO, csr.info());
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_DROPPED, 0);
    reg_expect(REG_SNAP_SLOTS, 0);
    reg_expect(REG_SNAP_CYCLES, 0);
    reg_expect(REG_SNAP_REFUSED, 0);
    reg_expect(REG_SNAP_REFUSED + 12'h4, 0);

    // channel orders and late ready
    axi_write(REG_WEIGHT + 12'h8, 32'h3141_5926, 4'hf, response, 3, 0, 2);
    csr.write(REG_WEIGHT + 12'h8, 32'h3141_5926, 4'hf);
    axi_write(REG_WEIGHT + 12'hc, 32'h2718_2818, 4'hf, response, 0, 4, 0);
    csr.write(REG_WEIGHT + 12'hc, 32'h2718_2818, 4'hf);
    axi_read(REG_WEIGHT + 12'h8, data, response, 3);
    if (data !== 32'h3141_5926)
      error($sformatf("WEIGHT2 reads %08h after a late address", data));
    check_config();

    // defaults back for traffic
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), 32'h1111_1111);
    for (int q = 0; q < 6; q++)
      reg_write(REG_THRESH + 12'(4 * q), queue_depth);

    // a relaunch leaves three fills stale for DROPPED
    pc = region(2);
    other = region(2) + 45'h200;
    void'(code.random_run(pc, 6, 2));
    void'(code.random_run(other, 5, 2));
    hold_requests = 3;
    launch(2, pc);
    for (int n = 0; fill_held.size() < 3; n++) begin
      step();
      if (n > 200)
        fatal("three line requests were not seen");
    end
    launch(2, other);
    wait_drain();
    while (fill_held.size() != 0) begin
      fill_t f = fill_held.pop_front();
      f.due = cycle;
      fill_wait.push_back(f);
    end
    step(40);
    reg_expect(REG_DROPPED, 3, " (DROPPED)");
    reg_write(REG_DROPPED, 32'hffff_ffff, 4'h0);
    reg_expect(REG_DROPPED, 0, " (DROPPED after a write without strobes)");

    // fault bits and write-1-to-clear
    foreach (faulting[k]) begin
      int w = faulting[k];
      pc = region(w) + 45'(k);
      pc = code.emit(pc, code.random_template(2, 1, 0));
      void'(code.emit(pc, code.tpl(VALU0, VALU0, VALU0, 0, 0)));
      launch(w, region(w) + 45'(k));
    end
    wait_drain();
    sync_fault();
    if (csr.fault !== 32'h8002_0009)
      error($sformatf("fault slots seen for waves %08h", csr.fault));
    reg_expect_model(REG_FAULT);
    reg_read(REG_STATUS, status);
    if (status[6] !== 1'b1 || status[5:0] !== 0)
      error($sformatf("STATUS reads %08h with faults pending", status));
    reg_write(REG_FAULT, 32'h0000_0009, 4'b0001);
    reg_expect_model(REG_FAULT);
    reg_write(REG_FAULT, 32'h8002_0000, 4'b0000);
    reg_expect_model(REG_FAULT);
    reg_write(REG_FAULT, 32'h8002_0000, 4'b1100);
    reg_expect_model(REG_FAULT);
    reg_expect(REG_STATUS, 0);

    // queue at threshold
    reg_write(REG_THRESH, 32'd4);
    force_stall[0] = 1;
    pc = region(5);
    for (int k = 0; k < 4; k++)
      pc = code.emit(pc, code.tpl(VALU0, 0, 0, 0, 0));
    pc = code.emit(pc, code.tpl(VALU0, SCALAR, 0, 0, 0), ACT_LOOP, region(5));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    launch(5, region(5), 1000);
    step(150);
    reg_expect(REG_STATUS, 32'h1, " (valu0 at its threshold)");
    snapshot();
    reg_read(REG_SNAP_SLOTS, data);
    if (data - pops[0] != 4)
      error($sformatf("valu0 holds %0d entries against a threshold of 4", data - pops[0]));
    loops_left[5] = 0;
    force_stall[0] = 0;
    wait_drain();
    reg_expect(REG_STATUS, 0);
    reg_write(REG_THRESH, queue_depth);

    // snapshot counters against the bench's own counts
    axi_sync();
    a = cycle;
    snapshot();
    for (int q = 0; q < 6; q++)
      reg_expect(REG_SNAP_SLOTS + 12'(4 * q), 32'(pops[q]), $sformatf(" (%s slots)", queue_name(q)));
    reg_read(REG_SNAP_CYCLES, cycles_a);
    if (cycles_a + 32'(core_release) < 32'(a) - 4 || cycles_a + 32'(core_release) > 32'(a) + 40)
      error($sformatf("SNAP_CYCLES reads %08h for a snapshot written %0d cycles after the core reset ended", cycles_a,
                      a - core_release));
    step(97);
    axi_sync();
    b = cycle;
    snapshot();
    reg_read(REG_SNAP_CYCLES, cycles_b);
    if (cycles_b - cycles_a != 32'(b - a))
      error($sformatf("SNAP_CYCLES advanced %0d over %0d cycles", cycles_b - cycles_a, b - a));

    // the refusal snapshots ignore writes once they hold counts
    for (int p = 0; p < 2; p++) begin
      axi_write(REG_SNAP_REFUSED + 12'(4 * p), 32'hffff_ffff, 4'hf, response);
      if (response !== RESP_OKAY)
        error($sformatf("write to SNAP_REFUSED%0d answered %0d", p, response));
      reg_read(REG_SNAP_REFUSED + 12'(4 * p), data);
      held = refusals.copy_holds(p, data);
      if (!held)
        error($sformatf("SNAP_REFUSED%0d reads %08h after a write, the model holds %08h", p, data,
                        32'(refusals.copy_low[p])));
    end
    final_checks();
  endtask

  task automatic random_traffic_setup();
    for (int q = 0; q < 6; q++) begin
      drain_stalls[q] = 1;
      stall_chance[q] = 5;
      stall_max[q] = 12;
    end
    fill_latency_min = 2;
    fill_latency_max = 20;
    fill_in_order = 0;
  endtask

  task automatic quiet_traffic();
    for (int q = 0; q < 6; q++) begin
      drain_stalls[q] = 0;
      force_stall[q] = 0;
    end
    fill_latency_min = 4;
    fill_latency_max = 4;
    fill_in_order = 1;
    req_ready_percent = 100;
    lit_delay_max = 0;
    lit_resp_percent = 100;
    redir_gap_percent = 0;
  endtask

  task automatic wait_responder_idle();
    for (int n = 0; fill_wait.size() != 0 || fill_presenting || fill_held.size() != 0; n++) begin
      step();
      if (n > 2000)
        fatal("responder did not empty");
    end
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit done;
    bit [44:0] pc;
    bit [44:0] other;
    lit_request_t probe;
    cycle_limit = 40000;
    build_workload();
    random_traffic_setup();
    reg_write(REG_WEIGHT, 32'h2345_6789);
    reg_write(REG_THRESH, 32'd20);
    launch_workload();
    step(1500);

    // core reset in mid-traffic with a read crossing
    done = 0;
    fork
      begin
        axi_read(REG_WEIGHT, data, response);
        done = 1;
      end
    join_none
    step(3);
    core_reset_begin();
    step(6);
    core_reset_effects();

    // requests wait at every port through the reset
    launch(0, region(0), 3);
    for (int p = 0; p < 2; p++) begin
      lit_queue list = lit_todo[p];
      probe.port = p;
      probe.wave = 4'd1;
      probe.ptr = 5'd0;
      probe.release_it = 0;
      probe.check = 0;
      probe.value = 0;
      probe.not_before = 0;
      list.items.push_back(probe);
    end
    step(10);
    for (int n = 0; !done; n++) begin
      step();
      if (n > 100)
        fatal("read crossing into the core reset did not complete");
    end
    if (!((response == RESP_OKAY && data == 32'h2345_6789) || (response == RESP_SLVERR && data == 0) ||
          (response == RESP_OKAY && data == 32'h1111_1111)))
      error($sformatf("read crossing into a core reset answered %0d with %08h", response, data));
    fork
      begin
        axi_read(REG_THRESH, data, response);
        done = 1;
      end
    join_none
    done = 0;
    step(4);
    axi_sync();
    core_rst_n = 1;
    for (int n = 0; !done; n++) begin
      step();
      if (n > 100)
        fatal("read issued during the core reset did not complete");
    end
    if (response !== RESP_OKAY || data !== queue_depth)
      error($sformatf("THRESH0 after the core reset answered %0d with %08h", response, data));
    reg_expect(REG_WEIGHT, 32'h1111_1111, " (weight after core reset)");
    expect_snapshot_clear("after the core reset in traffic");
    wait_drain();
    if (lit_reads[0] == 0 || lit_reads[1] == 0)
      error("literal requests made during reset were never taken");

    // traffic again after the reset
    launch_workload();
    step(800);
    stop_loops();
    wait_drain();

    // reset in the middle of a held pipe
    launch_workload();
    step(300);
    for (int q = 0; q < 6; q++)
      force_stall[q] = 1;
    step(200);
    core_reset_begin();
    step(6);
    core_reset_effects();
    step(6);
    for (int q = 0; q < 6; q++)
      force_stall[q] = 0;
    core_rst_n = 1;
    step(80);
    expect_snapshot_clear("after the core reset in a held pipe");
    launch_workload();
    step(800);
    stop_loops();
    quiet_traffic();
    wait_drain();
    wait_responder_idle();
    final_checks();

    // fills outstanding at a core reset come back after a relaunch with the same tag
    pc = region(3);
    other = region(3) + 45'h100;
    void'(code.random_run(pc, 8, 2));
    void'(code.random_run(other, 8, 2));
    core_reset_begin();
    step(12);
    core_reset_effects();
    core_rst_n = 1;
    step(12);
    hold_requests = 3;
    launch(3, pc);
    for (int n = 0; fill_held.size() < 3; n++) begin
      step();
      if (n > 200)
        fatal("three line requests were not seen");
    end
    core_reset_begin();
    step(12);
    core_reset_effects();
    core_rst_n = 1;
    step(12);
    launch(3, other);
    step(30);
    while (fill_held.size() != 0) begin
      fill_t f = fill_held.pop_front();
      f.due = cycle;
      fill_wait.push_back(f);
    end
    wait_drain();
    reg_expect(REG_DROPPED, 3, " (DROPPED after stale fills)");
    final_checks();
    reused_tag_after_reset();
    final_checks();
  endtask

  // a fill held across a core reset matches the relaunch's request, same line and tag; the
  // image is unchanged, so the first fill is written and the second dropped
  task automatic reused_tag_after_reset();
    fill_t old_fill;
    fill_t new_fill;
    wait_responder_idle();
    void'(code.random_run(45'h1000, 2, 2));
    core_reset_begin();
    step(12);
    core_reset_effects();
    core_rst_n = 1;
    step(12);
    request_log.delete();
    hold_line[43'h400] = 1;
    launch(0, 45'h1000);
    for (int n = 0; fill_held.size() == 0 || fill_wait.size() != 0 || fill_presenting || requests_of(0) < 3; n++) begin
      step();
      if (n > 200)
        fatal("the launch at 0x1000 did not request its three lines");
    end
    old_fill = fill_held.pop_front();
    if (old_fill.tag != {3'd1, 5'd0, 3'd0})
      error($sformatf("first line request after a core reset carries tag %03h", old_fill.tag));
    core_reset_begin();
    step(12);
    core_reset_effects();
    core_rst_n = 1;
    step(12);
    hold_line[43'h400] = 1;
    launch(0, 45'h1000);
    for (int n = 0; fill_held.size() == 0; n++) begin
      step();
      if (n > 200)
        fatal("the relaunch at 0x1000 did not request line 0x400");
    end
    new_fill = fill_held.pop_front();
    if (new_fill.tag != old_fill.tag || new_fill.addr != old_fill.addr)
      error($sformatf("relaunch requested %0h with tag %03h, the first launch %0h with %03h", new_fill.addr, new_fill.tag,
                      old_fill.addr, old_fill.tag));
    old_fill.due = cycle;
    fill_wait.push_back(old_fill);
    step(10);
    new_fill.due = cycle;
    fill_wait.push_back(new_fill);
    wait_drain();
    wait_responder_idle();
    reg_expect(REG_DROPPED, 1, " (a fill for the request made before the core reset)");
  endtask

  function automatic int requests_of(int w);
    int n = 0;
    foreach (request_log[k])
      if (int'(request_log[k].tag[7:3]) == w)
        n++;
    return n;
  endfunction

  task automatic run_axi_reset();
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [11:0] address;
    longint earlier;
    cycle_limit = 40000;
    build_workload();
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), 32'h1234_5678 + 32'(r));
    for (int q = 0; q < 6; q++)
      reg_write(REG_THRESH + 12'(4 * q), 32'(18 + q));
    launch_workload();
    step(600);

    // AXI reset alone, traffic keeps running
    earlier = pops_all;
    axi_sync();
    axi_rst_n = 0;
    axi_idle();
    step(40);
    if (pops_all - earlier < 80)
      error($sformatf("only %0d slots delivered during an AXI reset", pops_all - earlier));
    axi_sync();
    axi_rst_n = 1;
    axi_read(REG_WEIGHT + 12'h4, data, response, 0, 1);
    if (response !== RESP_OKAY || data !== 32'h1234_5679)
      error($sformatf("first read after the AXI reset answered %0d with %08h", response, data));
    check_config();

    // an AXI reset at every cycle of a write, from its address phase to its response
    for (int offset = 0; offset < 16; offset++) begin
      address = offset % 2 == 0 ? REG_WEIGHT + 12'(4 * (offset % 8 / 2)) : REG_THRESH + 12'(4 * (offset % 6));
      void'(csr.known(address, old_value));
      do begin
        new_value = offset % 2 == 0 ? $urandom() : 32'($urandom_range(2, queue_depth));
      end while (new_value == old_value);
      axi_write_cut(address, new_value, offset);
      axi_rst_n = 0;
      axi_idle();
      step(8);
      axi_sync();
      axi_rst_n = 1;
      step(2);
      reg_read(address, data);
      if (data == old_value)
        $display("AXI reset %0d cycles into a write to %03h: old value kept", offset, address);
      else if (data == new_value) begin
        $display("AXI reset %0d cycles into a write to %03h: new value written", offset, address);
        csr.write(address, new_value, 4'hf);
      end else
        error($sformatf("AXI reset %0d cycles into a write to %03h left %08h (old %08h, new %08h)",
                        offset, address, data, old_value, new_value));
    end
    check_config();
    stop_loops();
    final_checks();
  endtask

  // A refusal probe is one bundle that parks its wave on a stop. Launched on an idle port,
  // with the two prefetched lines held back past the selection, it is selected three cycles
  // after the fill of its line and stands in R4 four cycles later.
  localparam int PROBE_QUEUE = 3;
  localparam int PROBE_STREAK = 100;
  localparam int PROBE_GAP = 12;
  localparam bit [44:0] PROBE_OFFSET = 45'h3c0;

  task automatic probe_launch(int w, bit [15:0] t);
    bit [44:0] pc = region(w) + PROBE_OFFSET;
    void'(code.emit(pc, t, ACT_STOP));
    line_delay[pc[44:2] + 43'd1] = 8;
    line_delay[pc[44:2] + 43'd2] = 8;
    fill_cycle.delete(pc[44:2]);
    probe_wave[w] = 1;
    launch(w, pc);
  endtask

  task automatic probe_arrival(int w);
    bit [44:0] pc = region(w) + PROBE_OFFSET;
    for (int n = 0; !fill_cycle.exists(pc[44:2]); n++) begin
      step();
      if (n > 200)
        fatal($sformatf("probe wave %0d: line %0h was not filled", w, pc[44:2]));
    end
    refusals.arrive(w / 16, fill_cycle[pc[44:2]] + 7, ifu_decoder::decode(image, pc));
  endtask

  task automatic probe_idle(int w);
    for (int n = 0; !model.track[w].idle || redir_presenting || redir_todo.size() != 0; n++) begin
      step();
      if (n > 400)
        fatal($sformatf("probe wave %0d did not stop", w));
    end
    step(8);
  endtask

  // Two tex entries fill the queue at threshold 2 while tex is stalled. Then one bundle on
  // each port waits for tex, port 1's a few cycles later so that the two counts differ.
  // The middle case is a snapshot, an AXI reset or a core reset halfway through.
  task automatic refusal_probes(string middle);
    longint placed;
    bit both;
    bit refused;
    int filler = 2;
    int probes [2] = '{3, 19};
    if (!refusals.exact)
      fatal("refusal probes need a drained bench");
    quiet_traffic();
    reg_write(REG_THRESH + 12'(4 * PROBE_QUEUE), 32'd2);
    step(4);
    force_stall[PROBE_QUEUE] = 1;
    probe_launch(filler, code.tpl(TEX, TEX, SCALAR, 0, 0));
    probe_arrival(filler);
    probe_idle(filler);

    foreach (probes[k]) begin
      probe_launch(probes[k], code.tpl(TEX, SCALAR, 0, 0, 0));
      probe_arrival(probes[k]);
      step(PROBE_GAP);
    end
    step(PROBE_STREAK / 2);
    case (middle)
      "snapshot": begin
        snapshot_placed(placed);
        both = 1;
        for (int p = 0; p < 2; p++)
          for (longint c = placed - 1; c <= placed; c++) begin
            refused = refusals.refused_in(p, c);
            both &= refused;
          end
        if (!both)
          error($sformatf("the snapshot at edge %0d missed the cycles that refuse both ports", placed));
      end
      "axi_reset": begin
        axi_sync();
        axi_rst_n = 0;
        axi_idle();
        step(8);
        axi_sync();
        axi_rst_n = 1;
        step(2);
        snapshot();
      end
      "core_reset": begin
        core_reset_begin();
        step(12);
        core_reset_effects();
        force_stall[PROBE_QUEUE] = 0;
        axi_sync();
        core_rst_n = 1;
        step(12);
        probe_wave = '{default: 0};
        expect_snapshot_clear("after a core reset in mid-count");
        snapshot();
        return;
      end
      default: fatal($sformatf("unknown probe case %s", middle));
    endcase
    step(PROBE_STREAK / 2);
    force_stall[PROBE_QUEUE] = 0;
    wait_drain();
    snapshot();
    reg_write(REG_THRESH + 12'(4 * PROBE_QUEUE), queue_depth);
    probe_wave = '{default: 0};
  endtask

  // counter deposit for the wrap check, which runs outside the bench
  function automatic void refusal_deposit(bit [31:0] value);
    string why = refusals.deposit(value);
    if (why != "")
      error(why);
    else
      $display("refusal counters set to %08h in cycle %0d", value, cycle);
  endfunction

  task automatic run_stalls();
    bit [44:0] start [32];
    cycle_limit = 60000;
    for (int w = 0; w < 32; w++) begin
      start[w] = region(w) + 45'($urandom_range(0, 3));
      void'(code.random_loop(start[w], $urandom_range(3, 12), 3));
    end
    for (int q = 0; q < 6; q++) begin
      drain_stalls[q] = 1;
      stall_chance[q] = 6;
      stall_max[q] = 20;
    end
    fill_latency_min = 2;
    fill_latency_max = 30;
    fill_in_order = 0;
    req_ready_percent = 70;
    lit_delay_max = 6;
    lit_resp_percent = 80;
    redir_gap_percent = 30;
    for (int w = 0; w < 32; w++)
      launch(w, start[w], $urandom_range(2, 6));
    for (int n = 0; n < 120; n++) begin
      step(100);
      for (int w = 0; w < 32; w++)
        if (model.track[w].idle && model.outstanding_wave(w) == 0 && redir_todo.size() < 4 && $urandom_range(0, 2) == 0)
          launch(w, start[w], $urandom_range(1, 5));
    end
    stop_loops();
    final_checks();
    snapshot();
    $display("stalls: %0d slots, %0d redirects, %0d fills", pops_all, redirects_sent, fills);
  endtask


  // slots accepted into queue q and not yet popped
  task automatic queue_held(int q, output longint accepted, output longint held);
    bit [31:0] data;
    snapshot();
    reg_read(REG_SNAP_SLOTS + 12'(4 * q), data);
    accepted = data;
    held = accepted - pops[q];
  endtask

  // one-slot valu0 stream from port 0
  localparam int STREAM_WINDOW = 300;

  task automatic single_slot_stream();
    int thresholds [2];
    longint starved_before;
    longint pops_before;
    longint requests_before;
    thresholds = '{queue_depth, 3};

    // each wave starts at its own bundle of the loop, because waves that park for their
    // loop branch together leave the port fewer than three ready waves
    for (int w = 0; w < 8; w++) begin
      void'(code.stream_loop(region(w) + 45'h200, VALU0, 1, 12));
      launch(w, region(w) + 45'h200 + 45'(w * 3 / 2), 100000);
    end
    step(300);

    foreach (thresholds[c]) begin
      reg_write(REG_THRESH, 32'(thresholds[c]));
      step(100);
      starved_before = starved[0];
      pops_before = pops[0];
      requests_before = requests;
      step(STREAM_WINDOW);
      $display("single-slot stream at a threshold of %0d: valu0 delivered %0d slots in %0d cycles", thresholds[c],
               pops[0] - pops_before, STREAM_WINDOW);
      if (requests != requests_before)
        error($sformatf("single-slot stream: %0d line requests in the window", requests - requests_before));
      if (starved[0] != starved_before || pops[0] - pops_before != STREAM_WINDOW)
        error($sformatf("single-slot stream at a threshold of %0d: valu0 delivered %0d slots in %0d cycles, head empty in %0d",
                        thresholds[c], pops[0] - pops_before, STREAM_WINDOW, starved[0] - starved_before));
    end
    stop_loops();
    wait_drain();
    reg_write(REG_THRESH, queue_depth);
  endtask

  // valu1 drain ready only on an empty head
  task automatic ready_on_empty_head();
    int thresholds [2];
    longint accepted;
    longint held;
    bit [31:0] status;
    string when;
    thresholds = '{queue_depth, queue_depth - 5};
    for (int c = 0; c < 2; c++) begin
      when = c == 0 ? " from a core reset" : "";
      wait_responder_idle();
      ready_while_empty[1] = 1;
      if (c == 0) begin
        core_reset_begin();
        step(12);
        core_reset_effects();
        core_rst_n = 1;
      end else begin
        reg_write(REG_THRESH + 12'h4, 32'(thresholds[c]));
        step(200);
      end
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < 2; p++) begin
          int w = 16 * p + 4 + k;
          void'(code.stream_loop(region(w) + 45'h240, VALU1, 1, 6));
          launch(w, region(w) + 45'h240, 100000);
        end
      step(300);
      queue_held(1, accepted, held);
      reg_read(REG_STATUS, status);
      $display("valu1 ready while empty%s: %0d slots held at a threshold of %0d", when, held, thresholds[c]);
      if (held != thresholds[c] || status[1] !== 1'b1)
        error($sformatf("valu1 ready while empty%s holds %0d slots against a threshold of %0d, STATUS %08h", when,
                        held, thresholds[c], status));
      ready_while_empty[1] = 0;
      stop_loops();
      wait_drain();
    end
    reg_write(REG_THRESH + 12'h4, queue_depth);
  endtask

  // tex rate at low thresholds
  localparam int RATE_WINDOW = 300;

  task automatic low_threshold_rate();
    int thresholds [2] = '{3, 2};
    longint mark;
    longint delivered;
    longint expected;
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < 2; p++) begin
        int w = 16 * p + k;
        void'(code.stream_loop(region(w) + 45'h280, TEX, 1, 12));
        launch(w, region(w) + 45'h280, 100000);
      end
    foreach (thresholds[c]) begin
      reg_write(REG_THRESH + 12'hc, 32'(thresholds[c]));
      step(100);
      mark = pops[3];
      step(RATE_WINDOW);
      delivered = pops[3] - mark;
      expected = RATE_WINDOW * thresholds[c] / 3;
      $display("tex at a threshold of %0d: %0d slots in %0d cycles, %0d at thr/3", thresholds[c], delivered,
               RATE_WINDOW, expected);
      if (delivered * 100 < expected * 99 || delivered * 100 > expected * 101)
        error($sformatf("tex at a threshold of %0d delivered %0d slots in %0d cycles, thr/3 gives %0d", thresholds[c],
                        delivered, RATE_WINDOW, expected));
    end
    stop_loops();
    wait_drain();
    reg_write(REG_THRESH + 12'hc, queue_depth);
  endtask

  // sfu threshold lowered below its occupancy
  task automatic threshold_below_occupancy();
    localparam int LOWERED = 4;
    longint accepted [3];
    longint held;
    bit [31:0] status;
    for (int w = 8; w < 12; w++) begin
      void'(code.stream_loop(region(w) + 45'h2c0, SFU, 1, 12));
      launch(w, region(w) + 45'h2c0, 100000);
    end
    force_stall[2] = 1;
    step(300);
    queue_held(2, accepted[0], held);
    if (held != queue_depth)
      error($sformatf("sfu stalled holds %0d slots at a threshold of %0d", held, queue_depth));
    // the drain waits two cycles past the response, because the new threshold governs only
    // from the second cycle after the core side performs the write
    reg_write(REG_THRESH + 12'h8, LOWERED);
    step(2);
    pop_allowance[2] = queue_depth - LOWERED;
    force_stall[2] = 0;
    step(queue_depth + 40);
    queue_held(2, accepted[1], held);
    reg_read(REG_STATUS, status);
    $display("sfu threshold lowered to %0d: %0d slots accepted after %0d popped, %0d held", LOWERED,
             accepted[1] - accepted[0], queue_depth - LOWERED, held);
    if (accepted[1] != accepted[0] || held != LOWERED || status[2] !== 1'b1)
      error($sformatf("sfu above a lowered threshold of %0d accepted %0d slots and holds %0d, STATUS %08h", LOWERED,
                      accepted[1] - accepted[0], held, status));
    pop_allowance[2] = 1;
    step(40);
    queue_held(2, accepted[2], held);
    if (accepted[2] != accepted[1] + 1 || held != LOWERED)
      error($sformatf("sfu one below a threshold of %0d accepted %0d slots and holds %0d", LOWERED,
                      accepted[2] - accepted[1], held));
    pop_allowance[2] = -1;
    stop_loops();
    wait_drain();
    reg_write(REG_THRESH + 12'h8, queue_depth);
  endtask

  task automatic run_full();
    bit [31:0] data;
    longint earlier [2];
    longint seen;
    longint stall_window;
    longint open_window;
    bit [44:0] pc;
    int queue_cases [4] = '{3, 3, 0, 5};
    int thresh_cases [4];
    int waves [8] = '{0, 1, 2, 3, 16, 17, 18, 19};
    cycle_limit = 60000;

    // queue full at several thresholds
    thresh_cases = '{queue_depth, 6, 2, queue_depth - 3};
    for (int c = 0; c < 4; c++) begin
      int q = queue_cases[c];
      reg_write(REG_THRESH + 12'(4 * q), 32'(thresh_cases[c]));
      force_stall[q] = 1;
      foreach (waves[k]) begin
        void'(code.single_queue_loop(region(waves[k]) + 45'(c), q + 1, 4));
        launch(waves[k], region(waves[k]) + 45'(c), 1000);
      end
      step(300);
      snapshot();
      reg_read(REG_SNAP_SLOTS + 12'(4 * q), data);
      if (data - pops[q] != thresh_cases[c])
        error($sformatf("%s stalled holds %0d entries against a threshold of %0d", queue_name(q), data - pops[q],
                        thresh_cases[c]));
      reg_read(REG_STATUS, data);
      if (data[5:0] != 6'(1 << q))
        error($sformatf("STATUS reads %08h with %s full", data, queue_name(q)));
      stop_loops();
      force_stall[q] = 0;
      wait_drain();
      reg_write(REG_THRESH + 12'(4 * q), queue_depth);
    end

    // queue counts at low and lowered thresholds
    single_slot_stream();
    ready_on_empty_head();
    low_threshold_rate();
    threshold_below_occupancy();

    // literal store full on port 0, with lanes 0 to 2 of all eight row groups taken
    pc = region(6);
    for (int k = 0; k < 3; k++)
      pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, 0, 4'b0111));
    pc = code.emit(pc, code.tpl(TEX, SCALAR, 0, 0, 0), ACT_LOOP, region(6));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    void'(code.balanced_loop(region(22), 6, 0));
    lit_hold[0] = 1;
    launch(6, region(6), 1000);
    launch(22, region(22), 1000);
    step(400);
    earlier[0] = bundles_seen[6];
    earlier[1] = bundles_seen[22];
    step(150);
    if (bundles_seen[6] != earlier[0])
      error("wave 6 went on issuing with its literal store full");
    if (bundles_seen[22] == earlier[1])
      error("port 1 stopped while port 0 waited for literal space");
    seen = literals.count(6);
    if (seen != 24)
      error($sformatf("wave 6 stopped with %0d literals in use, expected 24", seen));
    lit_hold[0] = 0;
    stop_loops();
    wait_drain();

    // long stalls on literal-heavy bundles
    for (int w = 0; w < 8; w++) begin
      void'(code.random_loop(region(w), 8, 3));
      void'(code.random_loop(region(16 + w), 8, 3));
      launch(w, region(w), 1000);
      launch(16 + w, region(16 + w), 1000);
    end
    for (int n = 0; n < 6; n++) begin
      step(40);
      for (int q = 0; q < 6; q++)
        force_stall[q] = 1;
      step($urandom_range(60, 120));
      for (int q = 0; q < 6; q++)
        force_stall[q] = 0;
    end
    stop_loops();
    wait_drain();

    // all 32 literals of wave 7 allocate again, in the order of the allocation rule
    pc = region(7) + 45'h100;
    for (int k = 0; k < 8; k++)
      pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, 0, 4'b0111));
    for (int k = 0; k < 9; k++)
      pc = code.emit(pc, code.tpl(TEX, 0, 0, 0, 4'b0001));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    for (int g = 0; g < 8; g++)
      for (int lane = 0; lane < 3; lane++)
        exact_pointer.push_back(4 * g + lane);
    for (int g = 0; g < 8; g++)
      exact_pointer.push_back(4 * g + 3);
    exact_pointer_on = 1;
    keep_mask[7] = 1;
    earlier[0] = bundles_seen[7];
    launch(7, region(7) + 45'h100);
    step(300);
    if (bundles_seen[7] - earlier[0] != 16)
      error($sformatf("wave 7 delivered %0d bundles with 32 literals held, expected 16", bundles_seen[7] - earlier[0]));
    exact_pointer_on = 0;
    release_kept_all();
    wait_drain();

    // two lines ahead, and six-line loops without fills after the first pass
    fill_latency_min = 30;
    fill_latency_max = 30;
    void'(code.random_run(region(12), 40, 2));
    earlier[0] = wave_requests[12];
    outstanding_max = 0;
    launch(12, region(12));
    step(25);
    if (wave_requests[12] - earlier[0] != 3 || last_request[12] != region(12) / 4 + 2)
      error($sformatf("wave 12 requested %0d lines up to %0h earlier the first fill, expected 3 up to %0h",
                      wave_requests[12] - earlier[0], last_request[12], region(12) / 4 + 2));
    wait_drain();
    if (outstanding_max > 3)
      error($sformatf("a wave had %0d line requests outstanding", outstanding_max));
    fill_latency_min = 4;
    fill_latency_max = 4;
    for (int v = 0; v < 2; v++) begin
      int w = 13 + 16 * v;
      pc = region(w);
      while (pc < region(w) + 45'(v == 0 ? 21 : 22))
        pc = code.emit(pc, code.tpl(VALU0 + int'(pc % 6), 0, 0, 0, 0));
      if (v == 0)
        pc = code.emit(pc, code.tpl(SFU, TEX, SCALAR, 0, 0), ACT_LOOP, region(w));
      else
        pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, SCALAR, 4'b0111), ACT_LOOP, region(w));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      earlier[v] = wave_requests[w];
      launch(w, region(w), 12);
    end
    wait_drain();
    // the second loop's stop bundle lies in its seventh line, which prefetches one more line
    for (int v = 0; v < 2; v++)
      if (wave_requests[13 + 16 * v] - earlier[v] != 8 + v)
        error($sformatf("wave %0d made %0d line requests for a loop of %s, expected %0d", 13 + 16 * v,
                        wave_requests[13 + 16 * v] - earlier[v], v == 0 ? "six lines" : "six lines and a straddle", 8 + v));

    // tex stalls of half the queue depth ridden out at two-thirds load
    for (int w = 0; w < 32; w++) begin
      pc = region(w);
      if (w < 16) begin
        pc = code.emit(pc, code.tpl(TEX, VALU0, 0, 0, 0));
        pc = code.emit(pc, code.tpl(TEX, SFU, 0, 0, 0));
        pc = code.emit(pc, code.tpl(VALU1, SCALAR, 0, 0, 0), ACT_LOOP, region(w));
      end else begin
        pc = code.emit(pc, code.tpl(VALU0, SFU, 0, 0, 0));
        pc = code.emit(pc, code.tpl(VALU1, EXPORT, 0, 0, 0));
        pc = code.emit(pc, code.tpl(EXPORT, SCALAR, 0, 0, 0), ACT_LOOP, region(w));
      end
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      launch(w, region(w), 100000);
    end
    step(500);
    stall_window = 0;
    open_window = 0;
    for (int n = 0; n < 24; n++) begin
      seen = port_pops[0][0] + port_pops[1][0] + port_pops[2][0] + port_pops[4][0];
      force_stall[3] = 1;
      step(queue_depth / 2);
      force_stall[3] = 0;
      step(32 - queue_depth / 2);
      stall_window += port_pops[0][0] + port_pops[1][0] + port_pops[2][0] + port_pops[4][0] - seen;
      seen = port_pops[0][0] + port_pops[1][0] + port_pops[2][0] + port_pops[4][0];
      step(32);
      open_window += port_pops[0][0] + port_pops[1][0] + port_pops[2][0] + port_pops[4][0] - seen;
    end
    $display("ride-out: port 0 delivered %0d other slots around tex stalls, %0d without", stall_window, open_window);
    if (stall_window * 10 < open_window * 9)
      error("port 0 slowed down while tex rode out stalls of half the queue depth");
    stop_loops();
    final_checks();
  endtask

  // queue q, named only by port held, is stalled; each bundle carries one valu slot of its
  // port, so valu0 and valu1 pops count each port's bundles
  task automatic one_port_stall(int q, int held);
    int other = 1 - held;
    longint ahead [2];
    longint stalled [2];
    longint behind [2];
    longint mark [2];
    longint gap;
    longint last;
    for (int p = 0; p < 2; p++)
      mark[p] = pops[p];
    step(300);
    for (int p = 0; p < 2; p++)
      ahead[p] = pops[p] - mark[p];
    force_stall[q] = 1;
    step(60);
    for (int p = 0; p < 2; p++)
      mark[p] = pops[p];
    step(300);
    for (int p = 0; p < 2; p++)
      stalled[p] = pops[p] - mark[p];
    force_stall[q] = 0;
    for (int p = 0; p < 2; p++)
      mark[p] = pops[p];
    gap = 0;
    last = pops[held];
    for (int n = 0; n < 300; n++) begin
      step();
      if (pops[held] == last)
        gap++;
      else if (gap < 64)
        gap = 0;
      last = pops[held];
    end
    for (int p = 0; p < 2; p++)
      behind[p] = pops[p] - mark[p];
    $display("%s stalled: port %0d issued %0d, %0d, %0d bundles in 300 cycles before, stalled and after, port %0d %0d, %0d, %0d",
             queue_name(q), other, ahead[other], stalled[other], behind[other], held, ahead[held], stalled[held], behind[held]);
    if (ahead[other] < 285 || stalled[other] < 285)
      error($sformatf("port %0d slowed to %0d bundles in 300 cycles while %s, which it never names, was full",
                      other, stalled[other], queue_name(q)));
    if (stalled[held] > queue_depth)
      error($sformatf("port %0d issued %0d bundles while %s, which each of its bundles names, was stalled", held,
                      stalled[held], queue_name(q)));
    if (gap >= 64 || behind[held] < 240)
      error($sformatf("port %0d issued %0d bundles in 300 cycles after %s drained", held, behind[held], queue_name(q)));
  endtask

  // pick order of one port against the weighted round robin. The credits are unknown when logging starts,
  // so every credit state is tried and each one that gives another pick is dropped.
  function automatic void check_pick_order(int p, bit [15:0] members, bit [63:0] weights);
    ifu_arbiter_model live [$];
    ifu_arbiter_model next [$];
    ifu_arbiter_model start;
    bit kept_key [string];
    int wave_at [$];
    longint when [$];
    int left [16];
    int stop_at;
    int combinations = 2;
    int checked = 0;
    int expected;

    // picks while every member still runs
    foreach (left[w])
      left[w] = 0;
    for (int i = 0; i < order_log[p].size(); i++) begin
      wave_at.push_back(order_log[p][i] % 16);
      when.push_back(order_at[p][i]);
      if (!members[order_log[p][i] % 16]) begin
        error($sformatf("port %0d: wave %0d issued, but it was never launched", p, order_log[p][i]));
        return;
      end
      left[order_log[p][i] % 16]++;
    end
    stop_at = wave_at.size();
    for (int i = 0; i < wave_at.size(); i++) begin
      left[wave_at[i]]--;
      if (left[wave_at[i]] == 0) begin
        stop_at = i;
        break;
      end
    end
    if (stop_at < 100) begin
      error($sformatf("port %0d: only %0d picks logged with every member running", p, stop_at));
      return;
    end

    // every credit state in the cycle after the second logged pick
    start = new(weights);
    for (int w = 0; w < 16; w++)
      if (members[w])
        combinations *= int'(start.weight[w]) + 1;
    for (int n = 0; n < combinations; n++) begin
      ifu_arbiter_model m = start.copy();
      int digits = n / 2;
      m.reload_due = n % 2 == 1;
      for (int w = 0; w < 16; w++)
        if (members[w]) begin
          m.credit[w] = 4'(digits % (int'(m.weight[w]) + 1));
          digits /= int'(m.weight[w]) + 1;
        end
      m.last = wave_at[1];
      m.charged = wave_at[1];
      live.push_back(m);
    end

    for (int k = 2; k < stop_at; k++) begin
      for (longint t = when[k - 1] + 1; t <= when[k]; t++) begin
        bit [15:0] candidates = members;
        for (int j = k - 2; j < k; j++)
          if (when[j] >= t - 2)
            candidates[wave_at[j]] = 0;
        expected = live[0].choose(candidates);
        next.delete();
        kept_key.delete();
        foreach (live[h]) begin
          ifu_arbiter_model m = live[h];
          ifu_arbiter_model other;
          bit reload = m.credited(candidates) == 0 && candidates != 0;
          if (t == when[k]) begin
            if (m.choose(candidates) != wave_at[k])
              continue;
            m.advance(wave_at[k], reload);
          end else begin
            // no selection in this cycle (a fill write), which may or may not reload, so both are kept
            if (reload) begin
              other = m.copy();
              other.advance(-1, 1);
              if (!kept_key.exists(other.key())) begin
                kept_key[other.key()] = 1;
                next.push_back(other);
              end
            end
            m.advance(-1, 0);
          end
          if (!kept_key.exists(m.key())) begin
            kept_key[m.key()] = 1;
            next.push_back(m);
          end
        end
        if (next.size() == 0) begin
          error($sformatf("port %0d pick %0d: wave %0d after wave %0d, the weighted round robin gives wave %0d", p, k,
                          16 * p + wave_at[k], 16 * p + wave_at[k - 1], 16 * p + expected));
          return;
        end
        live = next;
      end
      checked++;
    end
    $display("port %0d: %0d picks in the specified order, %0d credit states fit", p, checked, live.size());
  endfunction

  // straight single-slot code on the member waves of both ports, every pick logged
  task automatic pick_order(bit [15:0] members, bit [63:0] weights, bit [44:0] offset);
    bit [44:0] pc;
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), weights[32 * (r % 2) +: 32]);
    for (int w = 0; w < 32; w++)
      if (members[w % 16]) begin
        pc = region(w) + offset;
        for (int b = 0; b < 120; b++)
          pc = code.emit(pc, code.tpl(VALU0 + w / 16, 0, 0, 0, 0));
        void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
        launch(w, region(w) + offset);
      end
    step(200);
    for (int p = 0; p < 2; p++) begin
      order_log[p].delete();
      order_at[p].delete();
    end
    log_order = 1;
    wait_drain();
    log_order = 0;
    for (int p = 0; p < 2; p++)
      check_pick_order(p, members, weights);
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), 32'h1111_1111);
    final_checks();
  endtask

  task automatic run_arbitration();
    longint earlier [32];
    longint high;
    longint low;
    bit [44:0] pc;
    cycle_limit = 40000;

    // port 0 asks for two valu0 entries, port 1 for one, every clock
    for (int w = 0; w < 8; w++) begin
      pc = region(w);
      for (int k = 0; k < 3; k++)
        pc = code.emit(pc, code.tpl(VALU0, VALU0, 0, 0, 0));
      pc = code.emit(pc, code.tpl(VALU0, VALU0, SCALAR, 0, 0), ACT_LOOP, region(w));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      pc = region(16 + w);
      for (int k = 0; k < 3; k++)
        pc = code.emit(pc, code.tpl(VALU0, 0, 0, 0, 0));
      pc = code.emit(pc, code.tpl(VALU0, SCALAR, 0, 0, 0), ACT_LOOP, region(16 + w));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      launch(w, region(w), 100000);
      launch(16 + w, region(16 + w), 100000);
    end
    step(400);
    queue_port_last[0] = 0;
    queue_port_last[1] = 0;
    port_gap_max[0] = 0;
    port_gap_max[1] = 0;
    earlier[0] = port_pops[0][0];
    earlier[1] = port_pops[0][1];
    track_gap = 1;
    step(3000);
    track_gap = 0;
    $display("valu0 over 3000 cycles: port 0 %0d slots (longest wait %0d), port 1 %0d slots (longest wait %0d)",
             port_pops[0][0] - earlier[0], port_gap_max[0], port_pops[0][1] - earlier[1], port_gap_max[1]);
    if (port_gap_max[0] > 64 || port_gap_max[1] > 64 || port_gap_max[0] == 0 || port_gap_max[1] == 0)
      error("a port waited too long for valu0 entries");
    stop_loops();
    wait_drain();

    // a full queue that one port alone names holds back only that port
    for (int w = 0; w < 12; w++) begin
      void'(code.pair_loop(region(w), VALU0, SFU, 6));
      void'(code.pair_loop(region(16 + w), VALU1, TEX, 6));
      launch(w, region(w), 100000);
      launch(16 + w, region(16 + w), 100000);
    end
    step(400);
    for (int side = 0; side < 2; side++)
      one_port_stall(side == 0 ? 3 : 2, 1 - side);
    stop_loops();
    wait_drain();

    // weights 8 against 0 (taken as 1) on port 0
    reg_write(REG_WEIGHT, 32'h0088_8888);
    reg_write(REG_WEIGHT + 12'h4, 32'h1111_0000);
    for (int w = 0; w < 12; w++) begin
      void'(code.balanced_loop(region(w) + 45'(w % 2), 8, 0, w % 3));
      launch(w, region(w) + 45'(w % 2), 100000);
    end
    step(500);
    for (int w = 0; w < 12; w++)
      earlier[w] = bundles_seen[w];
    step(3000);
    high = 0;
    low = 0;
    for (int w = 0; w < 12; w++) begin
      if (w < 6)
        high += bundles_seen[w] - earlier[w];
      else begin
        low += bundles_seen[w] - earlier[w];
        if (bundles_seen[w] == earlier[w])
          error($sformatf("wave %0d with weight 0 never issued", w));
      end
    end
    $display("weights: waves of weight 8 issued %0d bundles, waves of weight 0 issued %0d", high, low);
    if (high < 2 * low)
      error("weighted arbitration did not favour the heavier waves");
    stop_loops();
    final_checks();
    reg_write(REG_WEIGHT, 32'h1111_1111);
    reg_write(REG_WEIGHT + 12'h4, 32'h1111_1111);

    // sixteen waves of weight 8 on each port, always ready, take turns in round-robin order
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), 32'h8888_8888);
    for (int w = 0; w < 32; w++) begin
      pc = region(w) + 45'h100;
      for (int b = 0; b < 60; b++)
        pc = code.emit(pc, code.tpl(VALU0 + w / 16, 0, 0, 0, 0));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    end
    for (int w = 0; w < 32; w++)
      launch(w, region(w) + 45'h100);
    step(200);
    order_log[0].delete();
    order_log[1].delete();
    log_order = 1;
    wait_drain();
    log_order = 0;
    for (int p = 0; p < 2; p++) begin
      int turns = 0;
      for (int k = 1; k < 500 && k < order_log[p].size(); k++) begin
        turns++;
        if (order_log[p][k] != 16 * p + (order_log[p][k - 1] + 1) % 16) begin
          error($sformatf("port %0d bundle %0d from wave %0d follows wave %0d, round-robin order gives wave %0d", p, k,
                          order_log[p][k], order_log[p][k - 1], 16 * p + (order_log[p][k - 1] + 1) % 16));
          break;
        end
      end
      if (turns < 499)
        error($sformatf("port %0d: only %0d bundles in round-robin order", p, turns));
    end
    for (int r = 0; r < 4; r++)
      reg_write(REG_WEIGHT + 12'(4 * r), 32'h1111_1111);
    final_checks();

    // members spaced so that the order wraps past waves 13 to 15, at equal and at unequal weights
    pick_order(16'b0100_0100_0100_0100, 64'h2222_2222_2222_2222, 45'h200);
    pick_order(16'b1001_0000_1000_1001, 64'h4001_0000_2000_1003, 45'h300);
  endtask

  task automatic run_redirects();
    bit [44:0] pc;
    bit [44:0] island [32];
    longint earlier [32];
    bit [31:0] data;
    cycle_limit = 40000;
    faults_allowed = 1;

    // port 0 waves use export, port 1 waves do not
    for (int k = 0; k < 4; k++) begin
      void'(code.balanced_loop(region(k), 6, 2));
      pc = region(16 + k);
      for (int b = 0; b < 3; b++)
        pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, TEX, {3'b0, b == 0}));
      pc = code.emit(pc, code.tpl(VALU0, SCALAR, 0, 0, 0), ACT_LOOP, region(16 + k));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    end
    for (int w = 0; w < 32; w++) begin
      island[w] = region(w) + 45'h200;
      void'(code.random_run(island[w], 4, 2, w < 16 ? 0 : EXPORT));
    end
    island[16] = region(16) + 45'd16;
    void'(code.random_run(island[16], 3, 1, EXPORT));
    for (int k = 0; k < 4; k++) begin
      launch(k, region(k), 100000);
      launch(16 + k, region(16 + k), 100000);
    end
    step(300);

    // both ports held behind a full export queue, redirects of every kind meanwhile
    force_stall[5] = 1;
    step(150);
    for (int w = 0; w < 32; w++)
      earlier[w] = bundles_seen[w];
    redir_wait_max = 0;
    for (int k = 0; k < 4; k++)
      push_redirect(k, KIND_STOP, 0);
    push_redirect(20, KIND_LAUNCH, island[20]);
    push_redirect(17, KIND_TAKEN, island[17]);
    push_redirect(18, KIND_STOP, 0);
    push_redirect(5, KIND_LAUNCH, island[5]);
    push_redirect(6, KIND_TAKEN, island[6]);
    push_redirect(16, KIND_TAKEN, island[16]);
    push_redirect(21, KIND_LAUNCH, island[21]);
    step(80);
    if (redir_wait_max > 8)
      error($sformatf("a redirect waited %0d cycles while a stopped wave could not drain", redir_wait_max));
    force_stall[5] = 0;
    step(100);
    push_redirect(2, KIND_LAUNCH, island[2]);
    push_redirect(6, KIND_NOT_TAKEN, 0);
    stop_loops();
    wait_drain();
    if (bundles_seen[6] != earlier[6])
      error("an idle wave ran after a taken or not-taken redirect");
    final_checks();

    // relaunch at an address still in the window after the program changed
    for (int v = 0; v < 3; v++) begin
      void'(code.random_run(region(8), 10, 2));
      launch(8, region(8));
      wait_drain();
    end

    // a fill error, then a relaunch that fetches the line again
    pc = region(9) + 45'd1;
    void'(code.random_run(pc, 12, 2));
    image.set_error(pc[44:2] + 43'd1, 1);
    launch(9, pc);
    wait_drain();
    image.set_error(pc[44:2] + 43'd1, 0);
    if (!expected_fault[9])
      error("no fault slot for a fill error");
    sync_fault();
    reg_expect_model(REG_FAULT);
    launch(9, pc);
    wait_drain();
    if (expected_fault != 0)
      error("the relaunch after a fill error faulted again");
    reg_write(REG_FAULT, 32'hffff_ffff);
    reg_expect(REG_FAULT, 0);
    final_checks();
    stale_slot_after_clear();
    branch_below_launch();
    final_checks();
    held_taken_redirects();
    final_checks();
  endtask

  // each wave in turn parks on a branch that a full export queue holds in S4 when the taken
  // redirect for it arrives and waits; a redirect for an idle wave passes meanwhile, with a
  // PC on the other side of the window from the taken target
  task automatic held_taken_redirects();
    bit [44:0] below;
    bit [44:0] target;
    bit [44:0] pc;
    longint earlier;
    int filler;
    int quiet;
    reg_write(REG_THRESH + 12'h14, 32'd2);
    for (int w = 0; w < 32; w++) begin
      filler = w ^ 16;
      below = region(w) - 45'h40;
      pc = code.emit(region(w), code.tpl(VALU0, EXPORT, 0, 0, 0));
      void'(code.emit(pc, code.tpl(EXPORT, SCALAR, 0, 0, 0), ACT_HOLD));
      void'(code.random_run(below, 3, 1));
      pc = code.emit(region(filler) + 45'h300, code.tpl(EXPORT, 0, 0, 0, 0));
      pc = code.emit(pc, code.tpl(EXPORT, 0, 0, 0, 0));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      for (int pass = 0; pass < 2; pass++) begin
        target = pass == 0 ? below : region(w);

        // export full with another wave's slots, then the wave's first bundle waits
        force_stall[5] = 1;
        launch(filler, region(filler) + 45'h300);
        for (int n = 0; !model.track[filler].idle || redir_todo.size() != 0 || redir_presenting; n++) begin
          step();
          if (n > 200)
            fatal($sformatf("wave %0d did not stop", filler));
        end
        launch(w, region(w) + 45'd2);
        step(30);
        earlier = wave_requests[w];
        push_redirect(w, KIND_TAKEN, target);
        push_redirect(filler, KIND_STOP, pass == 0 ? region(w) : below);
        step(12);
        force_stall[5] = 0;

        // the path from the target is delivered, the line start's then parks on the branch
        quiet = 0;
        for (int n = 0; quiet < 20; n++) begin
          step();
          quiet = model.outstanding_wave(w) == 0 ? quiet + 1 : 0;
          if (n > 400) begin
            model.report_outstanding();
            fatal($sformatf("wave %0d did not run from %0h after a held taken redirect", w, target));
          end
        end
        if (pass == 1 && wave_requests[w] != earlier)
          error($sformatf("wave %0d requested %0d lines after a taken redirect into its window", w,
                          wave_requests[w] - earlier));
        deferred.delete();
        if (!model.track[w].idle)
          push_redirect(w, KIND_STOP, 0);
        wait_drain();
      end
    end
    reg_write(REG_THRESH + 12'h14, queue_depth);
  endtask

  // index of the first line request for addr at or after cycle from, or -1
  function automatic int find_request(bit [42:0] addr, longint from = 0);
    foreach (request_log[k])
      if (request_log[k].addr == addr && request_log[k].at >= from)
        return k;
    return -1;
  endfunction

  // a taken redirect that clears the window must clear every slot: line 0x808 shares slot 0
  // with line 0x400, which the launch filled
  task automatic stale_slot_after_clear();
    bit [44:0] pc;
    int first;
    int second;
    longint mark;
    wait_responder_idle();
    void'(code.random_run(45'h2020, 3, 2));
    pc = code.emit(45'h1000, code.tpl(VALU0, SCALAR, 0, 0, 0), ACT_TAKEN, 45'h2030);
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    pc = code.emit(45'h2030, code.tpl(VALU1, SFU, 0, 0, 4'b0001));
    void'(code.emit(pc, code.tpl(TEX, SCALAR, 0, 0, 0), ACT_TAKEN, 45'h2020));
    request_log.delete();
    launch(0, 45'h1000);
    wait_drain();
    mark = find_request(43'h80c);
    first = find_request(43'h400);
    second = find_request(43'h808);
    if (first < 0 || mark < 0)
      error("no line requests for 0x400 and 0x80c");
    else if (second < 0 || second < mark)
      error("no line request for 0x808 after the taken redirect back into the window's range");
    else if (request_log[second].tag != {request_log[mark].tag[10:8] + 3'd1, 5'd0, 3'd0})
      error($sformatf("line 0x808 requested with tag %03h after 0x80c with tag %03h", request_log[second].tag,
                      request_log[mark].tag));
  endtask

  // a taken redirect to a line inside top-7 to top that was never requested clears the window
  task automatic branch_below_launch();
    bit [44:0] pc;
    int launch_request;
    int below;
    pc = code.emit(45'h0ffc, code.tpl(VALU1, 0, 0, 0, 0));
    pc = code.emit(pc, code.tpl(SFU, TEX, 0, 0, 4'b0001));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    pc = code.emit(45'h1000, code.tpl(VALU0, SCALAR, 0, 0, 0), ACT_HOLD);
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    request_log.delete();
    launch(0, 45'h1000);
    for (int n = 0; deferred.size() == 0; n++) begin
      step();
      if (n > 200)
        fatal("the branch at 0x1000 was not seen");
    end
    step(10);
    launch_request = find_request(43'h400);
    if (launch_request < 0 || find_request(43'h401) < 0 || find_request(43'h402) < 0)
      error("lines 0x400 to 0x402 were not requested after the launch at 0x1000");
    deferred.delete();
    push_redirect(0, KIND_TAKEN, 45'h0ffc);
    wait_drain();
    below = find_request(43'h3ff);
    if (below < 0)
      error("no line request for 0x3ff after the taken redirect to 0x0ffc");
    else if (launch_request >= 0 && request_log[below].tag != {request_log[launch_request].tag[10:8] + 3'd1, 5'd0, 3'd7})
      error($sformatf("line 0x3ff requested with tag %03h after the launch's %03h", request_log[below].tag,
                      request_log[launch_request].tag));
  endtask


  task automatic run_fills();
    bit [44:0] pc;
    bit [31:0] data;
    bit [31:0] dropped;
    cycle_limit = 40000;

    // straddling bundles at every word offset and length, fills out of order
    fill_latency_min = 2;
    fill_latency_max = 40;
    fill_in_order = 0;
    for (int w = 0; w < 32; w++) begin
      pc = region(w) + 45'(w % 4);
      for (int k = 0; k < 14; k++) begin
        case ((k + w / 4) % 4)
          0: pc = code.emit(pc, code.tpl(VALU0, 0, 0, 0, 0));
          1: pc = code.emit(pc, code.tpl(VALU0, SFU, 0, 0, 4'b0001));
          2: pc = code.emit(pc, code.tpl(TEX, SFU, EXPORT, 0, 4'b0011));
          default: pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, TEX, 4'b0111));
        endcase
      end
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      launch(w, region(w) + 45'(w % 4));
    end
    wait_drain();

    // the next line arrives late while the bundle waits at the window's end
    fill_latency_min = 4;
    fill_latency_max = 4;
    fill_in_order = 0;
    for (int d = 0; d < 8; d++) begin
      pc = code.straddle_code(10);
      line_delay[pc[44:2] + 43'd1] = d;
      launch(10, pc);
      wait_drain();
    end

    // the same while the ports are held behind a full export queue
    pc = region(11);
    pc = code.emit(pc, code.tpl(EXPORT, 0, 0, 0, 0));
    pc = code.emit(pc, code.tpl(EXPORT, SCALAR, 0, 0, 0), ACT_LOOP, region(11));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    reg_write(REG_THRESH + 12'h14, 32'd2);
    launch(11, region(11), 1000000);
    for (int d = 0; d < 6; d++)
      for (int h = 1; h < 10; h += 4) begin
        force_stall[5] = 1;
        step(40);
        pc = code.straddle_code(10);
        line_delay[pc[44:2] + 43'd1] = d;
        first_fill[10] = -1;
        launch(10, pc);
        for (int n = 0; first_fill[10] < 0; n++) begin
          step();
          if (n > 200)
            fatal("no fill for wave 10");
        end
        step(h);
        force_stall[5] = 0;
        for (int n = 0; model.outstanding_wave(10) != 0 || !model.track[10].idle; n++) begin
          step();
          if (n > 400)
            fatal("wave 10 did not finish after the hold");
        end
      end
    loops_left[11] = 0;
    wait_drain();
    reg_write(REG_THRESH + 12'h14, queue_depth);

    // stale fills of the same lines with an older epoch, the program changed meanwhile
    reg_read(REG_DROPPED, dropped);
    pc = region(12);
    void'(code.random_run(pc, 8, 2));
    hold_requests = 3;
    launch(12, pc);
    for (int n = 0; fill_held.size() < 3; n++) begin
      step();
      if (n > 200)
        fatal("three line requests were not seen");
    end
    void'(code.random_run(pc, 8, 2));
    launch(12, pc);
    step(2);
    while (fill_held.size() != 0) begin
      fill_t f = fill_held.pop_front();
      f.due = cycle;
      fill_wait.push_front(f);
    end
    wait_drain();
    reg_expect(REG_DROPPED, dropped + 3, " (stale fills of an older epoch)");
    final_checks();
    fill_against_launch();
    fill_against_request();
    final_checks();
    request_share(0);
    request_share(1);
    final_checks();
  endtask

  // Line requests go to the waves in round-robin order. After a core reset, waves 1 and 17
  // run straight-line code of one four-word bundle per line, so that each wants a new line
  // about every third cycle, while the cache takes a request only in cycles of one phase of
  // eight and returns each fill a cycle later. Over 2,400 cycles each wave must get at
  // least a third of the requests.
  task automatic request_share(int phase);
    localparam int WINDOW = 2400;
    int waves [2];
    bit [44:0] start_pc [2];
    bit [44:0] pc;
    longint earlier [2];
    longint count [2];
    longint total;
    waves = '{1, 17};
    start_pc = '{45'h4_0000, 45'h8_0000};
    wait_responder_idle();
    core_reset_begin();
    step(12);
    core_reset_effects();
    axi_sync();
    core_rst_n = 1;
    step(12);
    fill_latency_min = 1;
    fill_latency_max = 1;
    fill_in_order = 1;
    // more lines than a wave can get in the window, so that neither wave runs out of code
    for (int k = 0; k < 2; k++) begin
      pc = start_pc[k];
      for (int b = 0; b < 320; b++)
        pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, TEX, 4'b0111));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    end
    req_ready_every = 8;
    req_ready_phase = phase;
    for (int k = 0; k < 2; k++) begin
      earlier[k] = wave_requests[waves[k]];
      launch(waves[k], start_pc[k]);
    end
    step(WINDOW);
    for (int k = 0; k < 2; k++)
      count[k] = wave_requests[waves[k]] - earlier[k];
    total = count[0] + count[1];
    $display("line requests with ic_req_ready in cycles %0d of every 8: wave %0d %0d, wave %0d %0d", phase,
             waves[0], count[0], waves[1], count[1]);
    for (int k = 0; k < 2; k++)
      if (3 * count[k] < total)
        error($sformatf("wave %0d got %0d of %0d line requests in %0d cycles with ic_req_ready in cycles %0d of every 8",
                        waves[k], count[k], total, WINDOW, phase));
    req_ready_every = 0;
    wait_drain();
  endtask

  // the fill of line 0x408 is held while wave 0 parks, then handshaken from three cycles
  // before to three after the cycle ahead of the launch's apply; slot 0 goes to line 0x400
  task automatic fill_against_launch();
    bit [44:0] pc;
    bit [31:0] before_count;
    bit [31:0] after_count;
    fill_t held;
    longint start;
    longint taken;
    wait_responder_idle();
    pc = code.emit(45'h1018, code.tpl(VALU0, 0, 0, 0, 0));
    pc = code.emit(pc, code.tpl(VALU1, SCALAR, 0, 0, 0), ACT_HOLD);
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    pc = code.emit(45'h1000, code.tpl(VALU0, VALU1, SFU, TEX, 4'b0001));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    void'(code.emit(45'h1020, code.tpl(SFU, TEX, EXPORT, 0, 4'b0011)));
    for (int offset = -2; offset <= 4; offset++) begin
      hold_line[43'h408] = 1;
      line_delay[43'h400] = 20;
      launch(0, 45'h1018);
      for (int n = 0; deferred.size() == 0 || fill_held.size() == 0; n++) begin
        step();
        if (n > 200)
          fatal("wave 0 did not park with line 0x408 outstanding");
      end
      deferred.delete();
      reg_read(REG_DROPPED, before_count);
      start = cycle + 4;
      redir_not_before = start;
      push_redirect(0, KIND_LAUNCH, 45'h1000);
      held = fill_held.pop_front();
      held.due = start + offset;
      fill_wait.push_back(held);
      for (int n = 0; redir_todo.size() != 0 || redir_presenting; n++) begin
        step();
        if (n > 100)
          fatal("the launch at 0x1000 was not taken");
      end
      taken = redir_cycle;
      wait_drain();
      wait_responder_idle();
      redir_not_before = 0;
      reg_read(REG_DROPPED, after_count);
      $display("fill of 0x408 %0d cycles after the launch handshake: %0d dropped", fill_cycle[43'h408] - taken,
               after_count - before_count);
      if (taken != start || fill_cycle[43'h408] != start + offset)
        error($sformatf("launch taken in cycle %0d and fill in %0d, planned %0d and %0d", taken,
                        fill_cycle[43'h408], start, start + offset));
      if (after_count - before_count > 1)
        error($sformatf("DROPPED rose by %0d for one stale fill", after_count - before_count));
    end
  endtask

  // no redirect: line 0x408 is skipped by a branch and still outstanding when the window
  // moves on and line 0x410 takes its slot; its fill lands around that request
  task automatic fill_against_request();
    bit [44:0] pc;
    bit [31:0] before_count;
    bit [31:0] after_count;
    fill_t held;
    longint start;
    longint planned;
    longint request_at;
    int index;
    int offsets [int];
    wait_responder_idle();
    pc = code.emit(45'h1018, code.tpl(VALU0, 0, 0, 0, 0));
    pc = code.emit(pc, code.tpl(VALU1, SFU, 0, 0, 4'b0001));
    pc = code.emit(pc, code.tpl(TEX, 0, 0, 0, 0));
    void'(code.emit(pc, code.tpl(VALU0, SCALAR, 0, 0, 0), ACT_TAKEN, 45'h1024));
    void'(code.emit(45'h1020, code.tpl(EXPORT, SFU, VALU1, 0, 4'b0111)));
    pc = 45'h1024;
    for (int k = 0; pc < 45'h1040; k++)
      pc = code.emit(pc, code.tpl(VALU0 + k % 6, 0, 0, 0, 0));
    pc = code.emit(pc, code.tpl(VALU0, VALU1, SFU, TEX, 4'b0011));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));

    // the first pass finds the request's cycle, the others land the fill around it
    planned = 0;
    for (int pass = 0; pass < 11; pass++) begin
      hold_line[43'h408] = 1;
      line_delay[43'h410] = 40;
      request_log.delete();
      reg_read(REG_DROPPED, before_count);
      start = cycle + 4;
      redir_not_before = start;
      launch(0, 45'h1018);
      if (pass > 0) begin
        for (int n = 0; fill_held.size() == 0; n++) begin
          step();
          if (n > 200)
            fatal("line 0x408 was not requested");
        end
        held = fill_held.pop_front();
        held.due = start + planned + pass - 8;
        fill_wait.push_back(held);
      end
      wait_drain();
      redir_not_before = 0;
      index = find_request(43'h410);
      if (index < 0)
        fatal("line 0x410 was not requested");
      request_at = request_log[index].at;
      if (pass == 0) begin
        planned = request_at - start;
        held = fill_held.pop_front();
        held.due = cycle;
        fill_wait.push_back(held);
      end
      wait_responder_idle();
      reg_read(REG_DROPPED, after_count);
      if (after_count - before_count > 1)
        error($sformatf("DROPPED rose by %0d for one stale fill", after_count - before_count));
      if (pass > 0) begin
        offsets[int'(fill_cycle[43'h408] - request_at)] = 1;
        $display("fill of 0x408 %0d cycles from the request for 0x410: %0d dropped", fill_cycle[43'h408] - request_at,
                 after_count - before_count);
      end
    end
    for (int offset = -3; offset <= -1; offset++)
      if (!offsets.exists(offset))
        error($sformatf("no fill of 0x408 landed %0d cycles from the request for 0x410", offset));
  endtask

  task automatic run_literals();
    longint late;
    bit [44:0] pc;
    bit [44:0] next;
    int w;
    int port;
    int n2;
    cycle_limit = 40000;

    // every literal read in the first cycle its slot is seen, entries reused at once
    for (int v = 0; v < 32; v++)
      void'(code.random_loop(region(v), $urandom_range(3, 8), 3));
    for (int q = 0; q < 6; q++) begin
      drain_stalls[q] = 1;
      stall_chance[q] = 8;
      stall_max[q] = 8;
    end
    for (int v = 0; v < 32; v++)
      launch(v, region(v), 6);
    wait_drain();
    quiet_traffic();

    // read pointer 0 every cycle while later bundles write the same row
    for (int t = 0; t < 18; t++) begin
      w = t % 2 == 0 ? 4 : 20;
      port = w / 16;
      n2 = 1 + (t / 2) % 3;
      pc = region(w) + 45'h20 * 45'(t);
      next = code.emit(pc, code.tpl(TEX, 0, 0, 0, 4'b0001));
      next = code.emit(next, code.tpl(SFU, 0, 0, 0, 0));
      next = code.emit(next, code.tpl(SFU, 0, 0, 0, 0));
      case (n2)
        1: next = code.emit(next, code.tpl(VALU0, VALU1, SFU, 0, 4'b0001));
        2: next = code.emit(next, code.tpl(VALU0, VALU1, SFU, 0, 4'b0011));
        default: next = code.emit(next, code.tpl(VALU0, VALU1, SFU, 0, 4'b0111));
      endcase
      void'(code.emit(next, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      line_delay[pc[44:2] + 43'd1] = 2 * (t / 6);
      keep_mask[w] = 1;
      bundles_seen[w] = 0;
      launch(w, pc);
      for (int n = 0; !literals.in_use(w, 0); n++) begin
        step();
        if (n > 200)
          fatal($sformatf("wave %0d literal 0 not seen", w));
      end
      hammer.port = port;
      hammer.wave = 4'(w);
      hammer.ptr = 0;
      hammer.release_it = 0;
      hammer.check = 1;
      hammer.value = literals.literal(w, 0);
      hammer.not_before = 0;
      hammer_port = port;
      late = lit_late;
      hammer_on = 1;
      for (int n = 0; bundles_seen[w] < 4; n++) begin
        step();
        if (n > 200)
          fatal($sformatf("wave %0d second literal bundle not seen", w));
      end
      step(12);
      hammer_on = 0;
      if (lit_late == late)
        error($sformatf("lit%0d: no read of pointer 0 waited for the write of pointer 1 in the same row", port));
      release_kept_all();
      wait_drain();
    end
    final_checks();

    // the same-row hazard has no other guard, so every read must have been compared
    $display("literals: %0d reads, %0d compared, %0d answered in three cycles, %0d later", lit_reads[0] + lit_reads[1],
             lit_compared, lit_on_time, lit_late);
    if (lit_unchecked != 0 || lit_compared != lit_reads[0] + lit_reads[1])
      error($sformatf("%0d of %0d literal reads were compared", lit_compared, lit_reads[0] + lit_reads[1]));
    if (lit_on_time == 0)
      error("no literal read was answered three cycles after its request");
  endtask

  task automatic run_faults();
    bit [15:0] malformed [8];
    bit [44:0] pc;
    bit [31:0] data;
    cycle_limit = 40000;
    faults_allowed = 1;
    malformed[0] = code.tpl(7, 0, 0, 0, 0);
    malformed[1] = code.tpl(VALU0, VALU1, 7, 0, 0);
    malformed[2] = code.tpl(VALU0, 0, VALU1, 0, 0);
    malformed[3] = code.tpl(VALU0, 0, 0, 0, 4'b0010);
    malformed[4] = 16'h0000;
    malformed[5] = code.tpl(VALU0, VALU0, VALU0, 0, 0);
    malformed[6] = code.tpl(VALU0, VALU1, SFU, TEX, 4'b1111);
    malformed[7] = code.tpl(EXPORT, EXPORT, EXPORT, EXPORT, 0);

    // a fault bit cleared while its fault slot waits behind a full salu queue stays clear
    force_stall[4] = 1;
    for (int w = 16; w < 20; w++) begin
      pc = region(w);
      for (int k = 0; k < 6; k++)
        pc = code.emit(pc, code.tpl(SCALAR, VALU1, 0, 0, 0));
      void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
      launch(w, region(w));
    end
    step(150);
    reg_read(REG_STATUS, data);
    if (data[4] !== 1'b1)
      error($sformatf("STATUS reads %08h with salu full", data));
    void'(code.emit(region(3), malformed[5]));
    launch(3, region(3));
    data = 0;
    for (int n = 0; !data[3]; n++) begin
      reg_read(REG_FAULT, data);
      if (n > 20)
        fatal("FAULT bit 3 was not raised for a fault slot held behind salu");
    end
    if (data !== 32'h8)
      error($sformatf("FAULT reads %08h, expected 00000008", data));
    reg_write(REG_FAULT, 32'h8);
    reg_expect(REG_FAULT, 0, " (cleared while the fault slot is held)");
    step(60);
    reg_expect(REG_FAULT, 0, " (cleared while the fault slot is held)");
    reg_expect(REG_STATUS, 32'h10, " (salu full, FAULT cleared)");
    if (expected_fault != 0)
      error("the fault slot left salu while the unit was stalled");
    force_stall[4] = 0;
    wait_drain();
    if (expected_fault != 32'h8)
      error($sformatf("fault slots came from waves %08h, expected wave 3 alone", expected_fault));
    expected_fault = 0;
    reg_expect(REG_FAULT, 0, " (after the cleared fault slot was delivered)");
    reg_expect(REG_STATUS, 0);

    // traffic on other waves keeps both ports busy
    for (int w = 12; w < 16; w++) begin
      void'(code.balanced_loop(region(w), 6, 2, w % 3));
      void'(code.balanced_loop(region(16 + w), 6, 2, w % 3));
      launch(w, region(w), 100000);
      launch(16 + w, region(16 + w), 100000);
    end
    random_traffic_setup();

    // every malformed template, on both ports and at every word offset
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < 2; p++) begin
        int w = 16 * p + k;
        pc = region(w) + 45'((k + p) % 4);
        pc = code.emit(pc, code.random_template(3, 2, 0));
        pc = code.emit(pc, code.random_template(1, 1, 0));
        void'(code.emit(pc, malformed[k]));
        launch(w, region(w) + 45'((k + p) % 4));
      end
    step(600);

    // fill errors inside a run, in a straddling bundle and on a line never used
    pc = region(8);
    void'(code.random_run(pc, 16, 2));
    image.set_error(pc[44:2] + 43'd2, 1);
    launch(8, pc);
    pc = region(9) + 45'd3;
    pc = code.emit(pc, code.tpl(VALU0, VALU1, 0, 0, 4'b0001));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    image.set_error(region(9) / 4 + 1, 1);
    launch(9, region(9) + 45'd3);
    pc = region(24);
    pc = code.emit(pc, code.tpl(VALU0, 0, 0, 0, 0));
    void'(code.emit(pc, code.tpl(SCALAR, 0, 0, 0, 0), ACT_STOP));
    image.set_error(region(24) / 4 + 1, 1);
    image.set_error(region(24) / 4 + 2, 1);
    launch(24, region(24));
    step(300);
    stop_loops();
    wait_drain();
    image.set_error(region(8) / 4 + 2, 0);
    image.set_error(region(9) / 4 + 1, 0);
    image.set_error(region(24) / 4 + 1, 0);
    image.set_error(region(24) / 4 + 2, 0);
    if (expected_fault !== 32'h00ff_03ff)
      error($sformatf("fault slots came from waves %08h, expected 00ff03ff", expected_fault));
    sync_fault();
    reg_expect_model(REG_FAULT);
    reg_read(REG_STATUS, data);
    if (data[6] !== 1'b1)
      error("STATUS does not show the faults");

    // faulted waves run again after a relaunch
    for (int w = 0; w < 10; w++) begin
      void'(code.random_run(region(w) + 45'h200, 6, 2));
      launch(w, region(w) + 45'h200);
    end
    wait_drain();
    if (expected_fault != 0)
      error($sformatf("relaunched waves %08h faulted again", expected_fault));
    reg_write(REG_FAULT, 32'hffff_ffff);
    reg_expect(REG_FAULT, 0);
    reg_expect(REG_STATUS, 0);
    final_checks();
  endtask

  // Lines from 0x7f000 up for wave 31 with a slot that is not the line's, so the block drops
  // every one. The dropped run never launches wave 31.
  function automatic bit [42:0] stale_fill(longint due);
    fill_t f;
    f.addr = 43'h7_f000 + 43'(stale_lines % 4096);
    f.tag = {3'd0, 5'd31, f.addr[2:0] + 3'd1};
    f.data = {8{$urandom()}};
    f.error = 0;
    f.due = due;
    f.stale = 1;
    stale_lines++;
    fill_wait.push_back(f);
    return f.addr;
  endfunction

  function automatic void stale_fills(longint first, int count);
    for (int k = 0; k < count; k++)
      void'(stale_fill(first + k));
  endfunction

  function automatic string edge_name(int offset);
    return offset == 0 ? "E" : $sformatf("E%0d", offset);
  endfunction

  task automatic dropped_settle();
    for (int n = 0; fill_wait.size() != 0 || fill_presenting || drops.pending(); n++) begin
      step();
      if (n > 500)
        fatal("stale fills and DROPPED writes did not settle");
    end
  endtask

  task automatic dropped_expect(string what, output string outcome);
    bit [31:0] data;
    string why;
    dropped_settle();
    reg_read(REG_DROPPED, data);
    why = drops.check(data, outcome);
    $display("DROPPED %s: %08h", what, data);
    if (why != "")
      error($sformatf("DROPPED %s %s", what, why));
  endtask

  // an axi_clk edge two cycles ahead, so that fills for the edges around it are queued in time
  task automatic dropped_align(output longint planned);
    axi_sync();
    planned = cycle + 2;
  endtask

  // A DROPPED write with AW and W raised together. On an idle slave the core side performs it
  // at the third edge after the handshake, and bvalid is 1 from the next edge.
  task automatic dropped_write(bit [31:0] data, bit [3:0] strobe, output longint performed);
    longint address_edge = -1;
    longint data_edge = -1;
    longint response_rise = -1;
    bit answered = 0;
    s_axi_awaddr = REG_DROPPED;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1;
    performed = -1;
    for (int n = 0; !answered; n++) begin
      s_axi_awvalid = address_edge < 0;
      s_axi_wvalid = data_edge < 0;

      // address and data leave the bus after their handshakes, so the slave must take them there
      if (address_edge >= 0)
        s_axi_awaddr = REG_INFO;
      if (data_edge >= 0) begin
        s_axi_wdata = 0;
        s_axi_wstrb = 0;
      end
      if (s_axi_bvalid === 1'b1 && response_rise < 0)
        response_rise = cycle - 1;
      if (axi_clk === 1'b0) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_edge = cycle;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_edge = cycle;
        if (performed < 0 && address_edge >= 0 && data_edge >= 0) begin
          performed = (address_edge > data_edge ? address_edge : data_edge) + 3;
          drops.clear(performed);
        end
        if (s_axi_bvalid === 1'b1) begin
          answered = 1;
          if (s_axi_bresp !== RESP_OKAY)
            error($sformatf("DROPPED write of %08h with strobes %04b answered %0d", data, strobe, s_axi_bresp));
        end
      end
      if (n > 300)
        fatal("DROPPED write got no response");
      step();
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;

    if (response_rise != performed + 1)
      error($sformatf("DROPPED write handshaken at edge %0d: bvalid rose at edge %0d, expected %0d", performed - 3,
                      response_rise, performed + 1));
  endtask

  // one drop at E+offset, after earlier drops that the clear removes
  task automatic drop_near_clear(int offset);
    longint planned;
    longint performed;
    bit [42:0] line;
    string outcome;
    stale_fills(cycle + 2, 4 + offset);
    dropped_expect($sformatf("before a clear with a drop at %s", edge_name(offset)), outcome);
    dropped_align(planned);
    line = stale_fill(planned + 3 + offset);
    step(2);
    dropped_write(32'h0000_ffff, 4'hf, performed);
    if (performed != planned + 3 || !fill_cycle.exists(line) || fill_cycle[line] != performed + offset)
      error($sformatf("clear planned at edge %0d came at %0d, drop planned at %s", planned + 3, performed,
                      edge_name(offset)));
    dropped_expect($sformatf("after a clear with a drop handshaken at %s", edge_name(offset)), outcome);
  endtask

  // Fills are dropped at every edge from before the write to well after the AXI reset, so a
  // clear at any edge but E, or a second one, leaves a count that neither outcome gives.
  task automatic dropped_write_cut(int cut);
    longint planned;
    longint address_edge = -1;
    longint data_edge = -1;
    longint performed = -1;
    bit answered = 0;
    string outcome;
    dropped_align(planned);
    stale_fills(planned - 4, cut + 40);
    step(2);
    s_axi_awaddr = REG_DROPPED;
    s_axi_wdata = $urandom();
    s_axi_wstrb = 4'hf;
    for (int n = 0; n < cut; n++) begin
      s_axi_awvalid = address_edge < 0;
      s_axi_wvalid = data_edge < 0;
      s_axi_bready = !answered;
      if (address_edge >= 0)
        s_axi_awaddr = REG_INFO;
      if (axi_clk === 1'b0) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          address_edge = cycle;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_edge = cycle;
        if (performed < 0 && address_edge >= 0 && data_edge >= 0) begin
          performed = (address_edge > data_edge ? address_edge : data_edge) + 3;
          drops.clear(performed, 0);
        end
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          answered = 1;
          if (s_axi_bresp !== RESP_OKAY)
            error($sformatf("DROPPED write answered %0d before the AXI reset", s_axi_bresp));
        end
      end
      step();
    end
    axi_rst_n = 0;
    axi_idle();
    step(8);
    axi_sync();
    axi_rst_n = 1;
    for (int n = 0; n < 24; n++) begin
      if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
        error($sformatf("a response %0d cycles after an AXI reset that abandoned a DROPPED write", n));
      step();
    end
    if (answered)
      drops.confirm();
    dropped_expect($sformatf("after an AXI reset %0d cycles into a write", cut), outcome);
    if (performed < 0)
      $display("AXI reset %0d cycles into a DROPPED write: not handshaken", cut);
    else
      $display("AXI reset %0d cycles into a DROPPED write handshaken at edge %0d: %s", cut, performed - 3,
               answered ? "answered, cleared" : outcome);
  endtask

  // count deposit for the saturation check, which runs outside the bench
  function automatic void dropped_deposit(bit [15:0] value);
    drops.deposit(value);
    $display("DROPPED set to %04h in cycle %0d", value, cycle);
  endfunction

  // A second top answers the request with a count near saturation, which the drops then reach.
  // Without it the count stays small and the same checks hold.
  task automatic dropped_saturation(bit drop_kept);
    longint planned;
    longint performed;
    string outcome;
    dropped_settle();
    dropped_preload_wanted = 1;
    step(4);
    dropped_preload_wanted = 0;
    stale_fills(cycle + 2, 24);
    dropped_expect("after 24 drops from the preload", outcome);
    dropped_align(planned);
    if (drop_kept)
      void'(stale_fill(planned + 1));
    step(2);
    dropped_write(32'h0000_ffff, 4'hf, performed);
    dropped_expect($sformatf("after clearing the count from the preload %s a drop at E", drop_kept ? "with" : "without"),
                   outcome);
  endtask

  task automatic run_dropped();
    bit [31:0] data;
    bit [1:0] response;
    longint planned;
    longint performed;
    longint release_at;
    string outcome;
    cycle_limit = cycle + 30000;

    // revision 2
    reg_read(REG_INFO, data);
    if (data !== csr.info() || data[31:8] !== 24'h02_0620)
      error($sformatf("INFO reads %08h, expected %08h", data, csr.info()));

    // drops just before, at and after the clearing edge
    for (int offset = -3; offset <= 0; offset++)
      drop_near_clear(offset);

    // every strobe pattern, with a drop at E on the odd ones
    for (int strobe = 0; strobe < 16; strobe++) begin
      stale_fills(cycle + 2, 1 + strobe % 3);
      dropped_settle();
      case (strobe % 4)
        0: data = 32'h0;
        1: data = 32'hffff_ffff;
        2: data = 32'(drops.count);
        default: data = $urandom();
      endcase
      dropped_align(planned);
      if (strobe % 2 == 1)
        void'(stale_fill(planned + 1));
      step(2);
      dropped_write(data, 4'(strobe), performed);
      dropped_expect($sformatf("after a write of %08h with strobes %04b", data, 4'(strobe)), outcome);
    end

    // three clears back to back while a drop is counted at every edge
    dropped_align(planned);
    stale_fills(planned - 1, 100);
    step(2);
    dropped_write($urandom(), 4'hf, performed);
    dropped_write(32'h0, 4'h0, performed);
    dropped_write(32'h1, 4'h1, performed);
    dropped_expect("after three clears back to back", outcome);

    // a read taken at the edge of the write returns the cleared count
    stale_fills(cycle + 2, 5);
    dropped_settle();
    axi_sync();
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1)
      error("the slave is not idle before a DROPPED write and read at one edge");
    fork
      dropped_write(32'h0000_0005, 4'hf, performed);
      axi_read(REG_DROPPED, data, response, 0, 1);
    join
    if (response !== RESP_OKAY || data !== 0)
      error($sformatf("DROPPED read at the edge of its clear answered %0d with %08h", response, data));
    dropped_expect("after a write and read at one edge", outcome);

    // drops counted while the core domain is in reset are lost
    stale_fills(cycle + 2, 3);
    dropped_settle();
    stale_fills(cycle + 2, 40);
    step(6);
    core_reset_begin();
    step(12);
    core_reset_effects();
    axi_sync();
    core_rst_n = 1;
    dropped_expect("after a core reset with drops on both sides", outcome);

    // core reset alone, the fills waiting through it and the write raised as it ends
    stale_fills(cycle + 2, 3);
    dropped_settle();
    core_reset_begin();
    step(12);
    core_reset_effects();
    stale_fills(cycle + 2, 14);
    axi_sync();
    core_rst_n = 1;
    release_at = cycle;
    dropped_write(32'hffff_ffff, 4'hf, performed);
    $display("DROPPED write after a core reset released at edge %0d: handshaken at edge %0d", release_at,
             performed - 3);
    dropped_expect("after a clear as the first access after a core reset", outcome);

    // AXI reset alone, the write raised as it ends
    stale_fills(cycle + 2, 3);
    dropped_settle();
    axi_sync();
    axi_rst_n = 0;
    axi_idle();
    stale_fills(cycle + 2, 24);
    step(8);
    axi_sync();
    axi_rst_n = 1;
    release_at = cycle;
    dropped_write(32'h8000_0000, 4'b1000, performed);
    $display("DROPPED write after an AXI reset released at edge %0d: handshaken at edge %0d", release_at,
             performed - 3);
    dropped_expect("after a clear as the first access after an AXI reset", outcome);

    // AXI reset alone at every cycle of a write, from before its handshake to after its response
    for (int cut = 0; cut < 16; cut++)
      dropped_write_cut(cut);

    // saturated counts, when a second top preloads them
    dropped_saturation(0);
    dropped_saturation(1);
    final_checks();
  endtask

  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    cycle_limit = 100000;
    scan_en = 0;
    scan_in = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    redir_valid = 0;
    redir_wave = 0;
    redir_pc = 0;
    redir_kind = 0;
    ic_req_ready = 0;
    ic_fill_valid = 0;
    ic_fill_addr = 0;
    ic_fill_tag = 0;
    ic_fill_data = 0;
    ic_fill_error = 0;
    for (int q = 0; q < 6; q++)
      q_ready[q] = 0;
    for (int p = 0; p < 2; p++) begin
      lit_req_valid[p] = 0;
      lit_req_wave[p] = 0;
      lit_req_ptr[p] = 0;
      lit_req_release[p] = 0;
      lit_resp_ready[p] = 0;
      lit_current[p] = '{default: 0};
    end
    redir_current = '{default: 0};
    fill_current = '{default: 0};
    hammer = '{default: 0};
    axi_idle();
    image = new();
    code = new(image);
    model = new(image);
    queue_depth = 24;
    csr = new(queue_depth);
    refusals = new(csr, queue_depth);
    drops = new();
    stale_lines = 0;
    dropped_preload_wanted = 0;
    literals = new();
    agents_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_mixed = $test$plusargs("trace_mixed");
    reset_all();
    begin
      bit [31:0] info;
      reg_read(REG_INFO, info);
      queue_depth = int'(info[7:0]);
      if (queue_depth < 8 || queue_depth > 30)
        fatal($sformatf("INFO gives a queue depth of %0d", queue_depth));
      csr = new(queue_depth);
      refusals.csr = csr;
      refusals.depth = queue_depth;
    end

    // the refusal probes open three runs, from one call because Verilator inlines each call
    case (test_name)
      "core_reset": probe_cases = '{"core_reset", "snapshot"};
      "axi_reset": probe_cases = '{"axi_reset"};
      "stalls": probe_cases = '{"snapshot"};
      default: probe_cases = {};
    endcase
    foreach (probe_cases[k])
      refusal_probes(probe_cases[k]);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      // the DROPPED clear of revision 2 runs with the other register cases
      "regs": begin
        run_regs();
        run_dropped();
      end
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "stalls": run_stalls();
      "full": run_full();
      "arbitration": run_arbitration();
      "redirects": run_redirects();
      "fills": run_fills();
      "literals": run_literals();
      "faults": run_faults();
      "dropped": run_dropped();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finished = 1;
    $display("%s: %0d cycles, %0d slots, %0d literal reads", test_name, cycle, pops_all, lit_reads[0] + lit_reads[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s (%0d errors)", test_name, errors);
    $finish;
  end

endmodule
