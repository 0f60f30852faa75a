# ----------------------------------------------------------------------------
# sts_top_groute.tcl : top global routing and channel use
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sts_top_channel_use.tcl]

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

# The first pass may leave overflow, which detailed routing then meets as
# violations. The overflowing gcells are counted and kept in the reports.
# Thirty passes took 16 minutes and ended at about the overflow that ten
# passes reached, so fifteen are run.
set congestion [file join $result_dir groute_congestion.rpt]
file delete $congestion
global_route -congestion_iterations 15 \
  -congestion_report_file $congestion -allow_congestion -verbose

report_channel_use groute_channels.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# No repair runs at this stage yet. On the routed estimates repair_design ran
# for over 30 minutes without finishing a pass, and repair_timing made no
# move in 8 minutes, both on one thread. Timing is reported as routed.

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_setup groute_timing.txt
report_summary groute [list overflow_gcells [overflow_gcells]]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir groute_electrical.txt]

save_database 5_groute.odb
