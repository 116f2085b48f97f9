module ifu_literal_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  input  wire         alloc_valid,
  input  wire [3:0]   alloc_wave,
  input  wire [2:0]   alloc_count,
  input  wire         s3_valid,
  input  wire         s3_advance,
  input  wire [3:0]   s2_wave,
  output wire         alloc_ok,
  output wire [19:0]  alloc_ptr,

  input  wire         wr_valid,
  input  wire [3:0]   wr_wave,
  input  wire [19:0]  wr_ptr,
  input  wire [2:0]   wr_count,
  input  wire [127:0] wr_data,

  input  wire         lit_req_valid,
  input  wire [3:0]   lit_req_wave,
  input  wire [4:0]   lit_req_ptr,
  input  wire         lit_req_release,
  output reg          lit_req_ready,
  output reg          lit_resp_valid,
  output wire [63:0]  lit_resp_data,
  input  wire         lit_resp_ready
);

  integer g;
  integer j;
  integer l;

  // in-use bits, 32 per wave
  // wave_in_use is a registered copy of the word of alloc_wave, so that the
  // lane count and the group choice start from a flop
  wire [511:0] in_use;
  reg  [31:0]  wave_in_use;

  // row group choice
  reg  [7:0] group_fits;
  reg  [2:0] free_in_group;

  always @* begin
    for (g = 0; g < 8; g = g + 1) begin
      free_in_group = {2'd0, !wave_in_use[4*g]}
                    + {2'd0, !wave_in_use[4*g + 1]}
                    + {2'd0, !wave_in_use[4*g + 2]}
                    + {2'd0, !wave_in_use[4*g + 3]};
      group_fits[g] = free_in_group >= alloc_count;
    end
  end

  reg [2:0] group;

  always @* begin
    group = 3'd0;
    for (g = 7; g >= 0; g = g - 1) begin
      if (group_fits[g]) begin
        group = g[2:0];
      end
    end
  end

  assign alloc_ok = |group_fits;

  // lanes in slot order
  wire [3:0] group_free = ~wave_in_use[4*group +: 4];
  reg  [2:0] free_below [0:3];
  reg  [3:0] lane_taken;
  reg  [1:0] lane_of [0:3];

  always @* begin
    free_below[0] = 3'd0;
    for (l = 1; l < 4; l = l + 1) begin
      free_below[l] = free_below[l - 1] + {2'd0, group_free[l - 1]};
    end
    for (j = 0; j < 4; j = j + 1) begin
      lane_of[j] = 2'd0;
    end
    for (l = 0; l < 4; l = l + 1) begin
      lane_taken[l] = group_free[l] && free_below[l] < alloc_count;
      for (j = 0; j < 4; j = j + 1) begin
        if (group_free[l] && free_below[l] == j[2:0]) begin
          lane_of[j] = l[1:0];
        end
      end
    end
  end

  assign alloc_ptr = {group, lane_of[3], group, lane_of[2], group, lane_of[1], group, lane_of[0]};

  // write stage
  // the macros are written one cycle after allocation, so the row and lanes
  // of the write are known from a register when a read is checked against it
  reg         write_valid;
  reg [3:0]   write_wave;
  reg [19:0]  write_ptr;
  reg [2:0]   write_count;
  reg [127:0] write_data;

  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
    write_wave <= wr_wave;
    write_ptr <= wr_ptr;
    write_count <= wr_count;
    write_data <= wr_data;
  end

  reg [3:0]  lane_write;
  reg [31:0] lane_data [0:3];

  always @* begin
    for (l = 0; l < 4; l = l + 1) begin
      lane_write[l] = 1'b0;
      lane_data[l] = 32'd0;
      for (j = 0; j < 4; j = j + 1) begin
        if (j[2:0] < write_count && write_ptr[5*j +: 2] == l[1:0]) begin
          lane_write[l] = 1'b1;
          lane_data[l] = write_data[32*j +: 32];
        end
      end
    end
  end

  wire [6:0]  write_row = {write_wave, write_ptr[4:2]};
  wire [1:0]  macro_write = {lane_write[3] | lane_write[2], lane_write[1] | lane_write[0]} & {2{write_valid}};
  wire [63:0] mask0 = {{32{lane_write[1]}}, {32{lane_write[0]}}};
  wire [63:0] mask1 = {{32{lane_write[3]}}, {32{lane_write[2]}}};

  // request input fifo
  reg  [3:0] request_wave [0:1];
  reg  [4:0] request_ptr [0:1];
  reg        request_release [0:1];
  reg        request_write_index;
  reg        request_read_index;
  reg  [1:0] request_count;

  wire       request_take = lit_req_valid && lit_req_ready;
  wire [3:0] head_wave = request_wave[request_read_index];
  wire [4:0] head_ptr = request_ptr[request_read_index];
  wire       head_release = request_release[request_read_index];
  wire [6:0] read_row = {head_wave, head_ptr[4:2]};

  always @(posedge clk) begin
    if (request_take) begin
      request_wave[request_write_index] <= lit_req_wave;
      request_ptr[request_write_index] <= lit_req_ptr;
      request_release[request_write_index] <= lit_req_release;
    end
  end

  // read issue
  // a read of the row being written waits a cycle, and a read goes out only
  // when the response side can hold it without looking at lit_resp_ready
  reg        read_valid;
  reg        read_macro;
  reg        read_half;
  reg  [1:0] skid_count;

  wire       collision = macro_write[head_ptr[1]] && write_row == read_row;
  wire [2:0] response_load = {2'd0, lit_resp_valid} + {1'b0, skid_count} + {2'd0, read_valid};
  wire       read_issue = request_count != 2'd0 && !collision && response_load <= 3'd2;
  wire [2:0] request_backlog = {1'b0, request_count} + {2'd0, lit_req_ready} - {2'd0, read_issue};

  always @(posedge clk) begin
    if (rst) begin
      request_write_index <= 1'b0;
      request_read_index <= 1'b0;
      request_count <= 2'd0;
      lit_req_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      if (request_take) begin
        request_write_index <= !request_write_index;
      end
      if (read_issue) begin
        request_read_index <= !request_read_index;
      end
      request_count <= request_count + {1'b0, request_take} - {1'b0, read_issue};
      lit_req_ready <= request_backlog <= 3'd1;
      read_valid <= read_issue;
    end
  end

  always @(posedge clk) begin
    if (read_issue) begin
      read_macro <= head_ptr[1];
      read_half <= head_ptr[0];
    end
  end

  // lanes set and cleared at this edge, on the S3 wave and the request's wave
  reg  [31:0] alloc_lane;

  always @* begin
    for (l = 0; l < 32; l = l + 1) begin
      alloc_lane[l] = alloc_valid && alloc_ok && group == l[4:2] && lane_taken[l % 4];
    end
  end

  // the release lane is 0 unless a release read issues, so that a request entry that was
  // never written cannot make the copy unknown in a four-state simulation
  wire        release_read = read_issue && head_release;
  wire [31:0] release_lane = release_read ? 32'd1 << head_ptr : 32'd0;

  // in-use update, allocation sets and a release read clears
  // each wave's bits sit behind a clock gate of their own. its enable leaves out alloc_ok,
  // which comes from the lane count too late for a gate, so a wave waiting for lanes keeps
  // its gate open
  genvar v;
  generate
    for (v = 0; v < 16; v = v + 1) begin : g_wave
      localparam [3:0] WAVE = v;

      wire        flag_clock_enable = rst || (alloc_valid && alloc_wave == WAVE) || (release_read && head_wave == WAVE);
      wire [31:0] wave_alloc = alloc_wave == WAVE ? alloc_lane : 32'd0;
      wire [31:0] wave_release = head_wave == WAVE ? release_lane : 32'd0;
      wire        flag_clk;
      reg  [31:0] flags;

      ifu_clock_gate u_flag_gate (
        .clk        (clk),
        .enable     (flag_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (flag_clk)
      );

      always @(posedge flag_clk) begin
        if (rst) begin
          flags <= 32'd0;
        end else begin
          flags <= (flags & ~wave_release) | wave_alloc;
        end
      end

      assign in_use[32*v +: 32] = flags;

      flag_clock_check: assert property (@(posedge clk) disable iff (rst) (wave_alloc | wave_release) != 32'd0 |-> flag_clock_enable);
    end
  endgenerate

  // in-use copy for the next S3 wave
  // both candidates take this edge's release and allocation before the advance
  // selects one, so that a lane released while a bundle waits in S3 can be
  // allocated in the next cycle
  wire [31:0] s2_release = head_wave == s2_wave ? release_lane : 32'd0;
  wire [31:0] s3_release = head_wave == alloc_wave ? release_lane : 32'd0;
  wire [31:0] s2_alloc = s2_wave == alloc_wave ? alloc_lane : 32'd0;
  wire [31:0] s2_in_use = (in_use[32*s2_wave +: 32] & ~s2_release) | s2_alloc;
  wire [31:0] s3_in_use = (wave_in_use & ~s3_release) | alloc_lane;

  always @(posedge clk) begin
    if (rst) begin
      wave_in_use <= 32'd0;
    end else if (s3_advance) begin
      wave_in_use <= s2_in_use;
    end else begin
      wave_in_use <= s3_in_use;
    end
  end

  // copy check
  assert property (@(posedge clk) disable iff (rst) s3_valid |-> wave_in_use == in_use[32*alloc_wave +: 32]);

  // macros
  // read and write clocks are gated apart. both enables come from registers through a few
  // gates, so each gate opens on exactly its port's enable, and no macro needs rst
  wire [1:0]  macro_read = {read_issue && head_ptr[1], read_issue && !head_ptr[1]};
  wire [1:0]  read_clock_enable = macro_read;
  wire [1:0]  write_clock_enable = macro_write;
  wire [63:0] read_data0;
  wire [63:0] read_data1;
  wire [1:0]  read_clk;
  wire [1:0]  write_clk;

  ifu_clock_gate u_read_gate0 (
    .clk        (clk),
    .enable     (read_clock_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (read_clk[0])
  );

  ifu_clock_gate u_write_gate0 (
    .clk        (clk),
    .enable     (write_clock_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (write_clk[0])
  );

  ifu_sram_2clk u_macro0 (
    .read_clk    (read_clk[0]),
    .read_enable (macro_read[0]),
    .read_addr   (read_row),
    .read_data   (read_data0),
    .write_clk   (write_clk[0]),
    .write_enable(macro_write[0]),
    .write_addr  (write_row),
    .write_data  ({lane_data[1], lane_data[0]}),
    .write_mask  (mask0)
  );

  ifu_clock_gate u_read_gate1 (
    .clk        (clk),
    .enable     (read_clock_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (read_clk[1])
  );

  ifu_clock_gate u_write_gate1 (
    .clk        (clk),
    .enable     (write_clock_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (write_clk[1])
  );

  ifu_sram_2clk u_macro1 (
    .read_clk    (read_clk[1]),
    .read_enable (macro_read[1]),
    .read_addr   (read_row),
    .read_data   (read_data1),
    .write_clk   (write_clk[1]),
    .write_enable(macro_write[1]),
    .write_addr  (write_row),
    .write_data  ({lane_data[3], lane_data[2]}),
    .write_mask  (mask1)
  );

  // gate enables cover the macro enables
  read_clock_check: assert property (@(posedge clk) disable iff (rst) macro_read != 2'd0 |-> (macro_read & ~read_clock_enable) == 2'd0);
  write_clock_check: assert property (@(posedge clk) disable iff (rst) macro_write != 2'd0 |-> (macro_write & ~write_clock_enable) == 2'd0);

  // response side: output register plus a two-entry ring
  // the ring takes every read result, also one that goes straight on to the
  // output register, so that lit_resp_ready only steers the output side
  wire [63:0] read_word = read_macro ? read_data1 : read_data0;
  wire [31:0] read_literal = read_half ? read_word[63:32] : read_word[31:0];

  reg  [31:0] skid_data [0:1];
  reg         skid_write_index;
  reg         skid_read_index;
  reg  [31:0] response;

  wire        skid_empty = skid_count == 2'd0;
  wire        response_source = !skid_empty || read_valid;
  wire        response_take = !lit_resp_valid || lit_resp_ready;
  wire [31:0] response_next = skid_empty ? read_literal : skid_data[skid_read_index];

  always @(posedge clk) begin
    if (read_valid) begin
      skid_data[skid_write_index] <= read_literal;
    end
    if (response_take && response_source) begin
      response <= response_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      lit_resp_valid <= 1'b0;
      skid_write_index <= 1'b0;
      skid_read_index <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (read_valid) begin
        skid_write_index <= !skid_write_index;
      end
      if (response_take) begin
        lit_resp_valid <= response_source;
        if (response_source) begin
          skid_read_index <= !skid_read_index;
        end
        skid_count <= skid_count + {1'b0, read_valid} - {1'b0, response_source};
      end else begin
        skid_count <= skid_count + {1'b0, read_valid};
      end
    end
  end

  assign lit_resp_data = {{32{response[31]}}, response};

endmodule
