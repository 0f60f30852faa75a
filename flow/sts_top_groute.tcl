# ----------------------------------------------------------------------------
# sts_top_groute.tcl : top global routing and channel use
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sts_top_channel_use.tcl]
source [file join [file dirname [info script]] sts_top_clock.tcl]

load_database 4_cts.odb
read_lane_views
load_tree_constraints -placement

set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) $route(adjustment)

# Every east-west wire of the top runs in channels N, C and S on M2, M4 and
# M6. With the full reserve on M4 and M6 channel S kept about 1,750
# overflowing gcells at the first rank after ten passes. M2 keeps the full
# reserve for the cells' pin access.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# With the crossings of the stream ranks over capacity, the router dropped
# the tree's double-spacing rule one clock net at a time, each after another
# fifteen passes, and had not finished after 43 minutes (run 16). The rules
# are taken off before the first pass.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The first pass may leave overflow, which detailed routing then meets as
# violations. The overflowing gcells are counted and kept in the reports.
# Thirty passes took 16 minutes and ended at about the overflow that ten
# passes reached, so fifteen are run.
set congestion [file join $result_dir groute_congestion.rpt]
file delete $congestion
global_route -congestion_iterations 15 \
  -congestion_report_file $congestion -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The port budgets are measured again on the routed clock tree, as the
# reports below do.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
unset_case_analysis [get_ports $design(scan_enable)]

# Each move reroutes its nets, close to a second a move here, so the passes
# on each endpoint are bounded. Unbounded, setup repair took ten minutes,
# much of it on scan_out ports that no move can fix.
repair_design
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 \
  -max_passes $route(setup_passes) -skip_last_gasp
pad_scan_hops $route(scan_hold_margin) $route(scan_pad_cell)
repair_hold $route(hold_margin)

# Two drivers came out of timing repair just over the slew limit, so slew
# and load are repaired once more. Routed, the top's nets carry more load
# than this estimate gives (M7 capacitance 14.2% over the fit in run 22's
# correlation), and 50 pins that met the limit here missed it at sign-off,
# up to 36% over. This last repair keeps a margin that covers the M7 error;
# taken at the first repair (30%) it cost 19 ps of setup that timing repair
# did not win back (run 25b).
set final_slew_margin 15
repair_design -slew_margin $final_slew_margin

# Repair cells are legalised and their nets routed again. Every call of
# global_route sets the pass count and the congestion switch anew. Without
# them the incremental route ran 50 passes and dropped clock rules one net
# at a time for over 15 minutes.
global_route -start_incremental -congestion_iterations 5 -allow_congestion
detailed_placement -max_displacement {500 100}
move_to_channels
check_placement -verbose
global_route -end_incremental -congestion_iterations 5 -allow_congestion \
  -congestion_report_file $congestion
report_channel_use groute_channels.txt

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_setup groute_timing.txt
report_summary groute [list overflow_gcells [overflow_gcells]]
report_clock_tree groute_clock.txt
report_lane_latency groute_clock.txt
report_clock_arrivals groute_arrivals.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir groute_electrical.txt]

save_database 5_groute.odb
