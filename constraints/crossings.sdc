# clk and pclk handshake, every mode

# msu_apb and msu_regs pass req, ack and core_ready through two-flop msu_sync chains, and hold the
# request and response words stable while req or ack is high. We bound every path between the two
# clocks to one functional clk period without clock latency, so a held word settles at least one
# clk cycle before the synchronized edge that lets the other side sample it.
set handshake_bound 1111

# Request level and held request words into the core domain, bounded as above.
set_max_delay -ignore_clock_latency $handshake_bound -from [get_clocks pclk] -to [get_clocks clk]

# No hold check from pclk to clk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge, core ready and held response words into the APB domain, bounded as above.
set_max_delay -ignore_clock_latency $handshake_bound -from [get_clocks clk] -to [get_clocks pclk]

# No hold check from clk to pclk, because the two clocks have no phase relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
