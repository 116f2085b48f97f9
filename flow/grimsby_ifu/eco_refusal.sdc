# The patch is mapped for speed at 400 ps. Its cells go into free sites around the registers
# that they serve, and mapped at 850 ps its 32-bit incrementers came out 230 ps slower once
# placed and routed than synthesis estimated.
create_clock -name core_clk -period 400 [get_ports core_clk]
