# ----------------------------------------------------------------------------
# setup_fault_unmatched.sdc : lane constraints naming a missing port
# ----------------------------------------------------------------------------

source constraints/sts_lane_func.sdc
set_input_delay 100 -clock core_clk [get_ports no_such_port]
