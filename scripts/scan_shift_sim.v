`timescale 1ns / 1ps

module scan_shift_sim;

  localparam CHAINS = 16;
  localparam EXTRA = 64;
  localparam MAX_CYCLES = 8192;

  reg clock;
  reg [15:0] scan_in;
  wire [15:0] scan_out;
  reg [15:0] history [0:MAX_CYCLES-1];
  integer lengths [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg [31:0] lfsr;
  reg [8*1024-1:0] path;
  reg [8*1024-1:0] word;
  reg [8*1024-1:0] first;
  reg [8*1024-1:0] last;
  integer file;
  integer chain;
  integer length;
  integer fields;
  integer longest;
  integer cycle;
  integer failures;
  integer index;
  reg expected;

  grimsby_ifu dut (
    .core_clk(clock),
    .axi_clk(clock),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks run together at the 10 ns shift period
  initial begin
    clock = 1'b0;
    forever #5 clock = ~clock;
  end

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: give the chain report as +chains=PATH");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %0s", path);
    end
    for (index = 0; index < CHAINS; index = index + 1) begin
      lengths[index] = 0;
      compared[index] = 0;
      mismatches[index] = 0;
    end
    fields = $fgets(word, file);
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %s %d %s %s %s\n", chain, word, length, word, first, last);
      if (fields == 6 && chain >= 0 && chain < CHAINS) begin
        lengths[chain] = length;
        if (length > longest) begin
          longest = length;
        end
      end else if (fields > 0) begin
        $fatal(1, "scan shift: unreadable line in %0s", path);
      end
    end
    $fclose(file);
    for (index = 0; index < CHAINS; index = index + 1) begin
      if (lengths[index] < 1) begin
        $fatal(1, "scan shift: chain %0d missing from %0s", index, path);
      end
    end
    if (longest + EXTRA > MAX_CYCLES) begin
      $fatal(1, "scan shift: chains of %0d flops exceed the testbench", longest);
    end

    // a different bit stream on every chain
    lfsr = 32'hace1_2024;
    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        history[cycle][index] = lfsr[0];
      end
    end

    // Each flop inverts (SDFH has only QN), so a chain of odd length returns
    // the complement of what went in.
    failures = 0;
    scan_in = history[0];
    for (cycle = 1; cycle <= longest + EXTRA; cycle = cycle + 1) begin
      @(posedge clock);
      @(negedge clock);
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (cycle >= lengths[index]) begin
          expected = history[cycle - lengths[index]][index] ^ lengths[index][0];
          compared[index] = compared[index] + 1;
          if (scan_out[index] !== expected) begin
            mismatches[index] = mismatches[index] + 1;
          end
        end
      end
      if (cycle < longest + EXTRA) begin
        scan_in = history[cycle];
      end
    end

    for (index = 0; index < CHAINS; index = index + 1) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared, %0d wrong", index, lengths[index], compared[index], mismatches[index]);
      if (mismatches[index] != 0 || compared[index] < EXTRA) begin
        failures = failures + 1;
      end
    end
    if (failures != 0) begin
      $error("scan shift: %0d chains fail", failures);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
