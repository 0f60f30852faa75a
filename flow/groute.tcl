# ----------------------------------------------------------------------------
# groute.tcl : global routing and timing repair on routed estimates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 4_cts.odb
load_tree_constraints -placement

set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) $route(adjustment)

# The channels between facing memories hold over a thousand memory pins, and
# most of their wires leave northwards. With the full reserve on M3 and M5
# a dozen tiles there kept an overflow of one.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The router stops with GRT-0116 while overflow is left, so a run that
# returns has none. The overflowing tiles are then in the congestion report.
set congestion [file join $result_dir groute_congestion.rpt]
file delete $congestion
global_route -congestion_iterations $route(congestion_iterations) -congestion_report_file $congestion

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The first round's legalisation and rerouted nets cost about 50 ps of
# setup at the slow corner and left slew misses, which a second round
# takes back.
foreach round {first second} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $route(slew_margin)
  unset_case_analysis [get_ports $design(scan_enable)]
  repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100
  if {$round eq "first" && [info exists route(scan_hold_margin)]} {
    pad_scan_hops $route(scan_hold_margin) $route(scan_pad_cell)
  }
  repair_hold $route(hold_margin)
  read_sdc $::env(SDC_FILE)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_setup groute_timing.txt
report_summary groute {overflow 0}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir groute_electrical.txt]

save_database 5_groute.odb
