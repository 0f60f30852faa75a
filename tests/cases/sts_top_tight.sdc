# ----------------------------------------------------------------------------
# sts_top_tight.sdc : top clocks at periods no path can meet
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 300   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name feed_clk -period 300   [get_ports feed_clk]

set_case_analysis 0 [get_ports scan_en]
