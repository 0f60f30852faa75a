# ----------------------------------------------------------------------------
# sts_top_droute.tcl : top detailed routing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 5_groute.odb
read_lane_views

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The route runs to the router's own end of 64 iterations, and stops sooner
# once no violation is left: in run 26, bounded at 20, it ended on 3 markers
# after passes of a few seconds each. ROUTE_END_ITERATION bounds a quick
# pass tighter than the settings do.
set end_iteration $route(end_iteration)
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set end_iteration $::env(ROUTE_END_ITERATION)
}
set violations [file join $result_dir route_drc.rpt]
file delete $violations
set_routing_layers -signal $tech(layer,min)-$tech(layer,max,$top) \
  -clock $tech(layer,clock_min)-$tech(layer,max,$top)
detailed_route -output_drc $violations -droute_end_iter $end_iteration -verbose 1

set drc_count [detailed_route_num_drvs]
save_database 6_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the saved database
load_routed_constraints route.spef
report_setup route_timing.txt
report_summary route [list drc_count $drc_count]
