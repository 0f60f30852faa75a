# ----------------------------------------------------------------------------
# setup_fault_unconstrained.sdc : lane clock with no port delays
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
