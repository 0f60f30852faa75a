# ----------------------------------------------------------------------------
# sts_lane.sdc : lane partition constraints for both modes
# ----------------------------------------------------------------------------

if {![info exists sts_mode]} {
  set sts_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$sts_mode ni {func shift}} {
  error "sts_lane.sdc: unknown mode $sts_mode"
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

set core_period [dict get {func 1111 shift 10000} $sts_mode]
set core_setup  [dict get {func 34   shift 300}   $sts_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -hold  8           [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

if {$sts_mode eq "func"} {
  # Function holds scan_en low, so the scan muxes and the clock gates' test pins stay off the paths
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds scan_en high, so only the chains are timed
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so their arcs take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Top interface (commands, events, configuration chain, releases)
# ----------------------------------------------------------------------------

# Inputs come from top flops over up to 450 um of channel wire: 105 ps clock to output, 275 ps of
# repeated wire and 40 ps of skew at SS make 420 ps, so they are given 45% of the period. Outputs
# are registered here and captured by top flops after the same wire, 40 ps of skew, 60 ps of merge
# logic and 30 ps of setup (405 ps), so they are due 60% of the period ahead of the edge.
set input_share  [dict get {func 0.45 shift 0.40} $sts_mode]
set output_share [dict get {func 0.60 shift 0.40} $sts_mode]
set input_max    [expr {round($input_share * $core_period)}]
set output_max   [expr {round($output_share * $core_period)}]

source /opt/signoff/sdc.tcl
set data_inputs [get_ports {core_rst_n cmd_valid cmd_data[*] evt_valid evt_price[*] cfg_in_valid cfg_in_data[*] rel_ready scan_in[*]}]
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max $input_max  $data_inputs
set_input_delay  {*}$core_outside -min 0           $data_inputs
set_output_delay {*}$core_outside -max $output_max [all_outputs]
set_output_delay {*}$core_outside -min 0           [all_outputs]
