===========================
Port gates on the resets
===========================

Every valid and ready output of the block was a flop cleared by its
domain's synchronous reset, so it fell one edge after the synchronized reset
rose, and a fill, redirect or literal request taken at that edge entered
logic that was already in reset and was lost. Commit 59a69fd made each core
valid and ready output its flop ANDed with the inverted synchronized core
reset, and each AXI ready and response its flop ANDed with both domains'
resets. All twelve bench runs passed.

The layout built with that change and the denser grid of the IR-drop record
missed setup at SS by 34.6 ps on three endpoints, all AXI readies::

  Startpoint: u_reset_sync_core.stage2_n   (core_clk, launched at 952 ps)
  Endpoint:   s_axi_wready                 (output, axi_clk, 760 ps outside)
  data arrival 1363.1 ps, required 1328.5 ps, slack -34.57 ps

The core reset is launched at the core_clk edge in the middle of an axi_clk
cycle, which left 137 ps before the AXI output budget began. Commit 1aeba18
gates the AXI readies with the AXI reset only. The slave already lowers its
registered readies once its own copy of the core reset is set, one axi_clk
edge later, and answers SLVERR for an access taken at that edge, so no
access is lost. The next layout met setup by 24.8 ps at SS and hold by
7.7 ps at FF.

=====================  ==========  ==========
run                    setup SS    hold FF
=====================  ==========  ==========
gates on both resets   -34.6 ps    +8.2 ps
AXI reset only         +24.8 ps    +7.7 ps
=====================  ==========  ==========
