# ----------------------------------------------------------------------------
# sts_top_scan_free.sdc : top clocks with scan_en left free
# ----------------------------------------------------------------------------

# A function-mode session on these constraints must fail: no scan flop has
# its SE held at 0, so no scan input may be taken off timing.
create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name feed_clk -period 1111  [get_ports feed_clk]
