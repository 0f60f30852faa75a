# ----------------------------------------------------------------------------
# eco.tcl : post-route timing repair on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 6_route.odb

# The route stage's extraction of this database is read, not made again
proc read_route_parasitics {} {
  global corners result_dir
  foreach corner $corners {
    read_spef -corner $corner [file join $result_dir route.spef]
  }
}

set ::clock_tree_built 1
load_constraints
read_route_parasitics
read_sdc $::env(SDC_FILE)
read_route_parasitics
report_summary eco_before

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net snapshot
# ----------------------------------------------------------------------------

# A net whose pins, or whose cells' masters or places, change in the repair
# loses its wires and is routed again. Every other net keeps its wiring.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The router's callbacks follow every resized cell, so the nets are routed
# globally first (without it the resizer stops with signal 11). Rebuffering
# then builds trees from these routes and stops with RSZ-0074, so setup is
# repaired by threshold swaps and sizing alone, with changed nets estimated
# from placement. Every other net keeps its extracted parasitics.
set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) $route(adjustment)
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_iterations $route(congestion_iterations)
estimate_parasitics -placement
read_route_parasitics
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 -sequence vt_swap,sizeup
repair_timing -hold -hold_margin $route(hold_margin)
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose

set after [net_signatures]
set dirty 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr dirty
}
puts "eco: $dirty nets rerouted"
global_connect

# Guides again for the nets whose wires were removed
global_route -congestion_iterations $route(congestion_iterations)

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------

set violations [file join $result_dir eco_drc.rpt]
file delete $violations
set_routing_layers -signal $tech(layer,min)-$tech(layer,max,$top) \
  -clock $tech(layer,clock_min)-$tech(layer,max,$top)
detailed_route -output_drc $violations -verbose 1

set drc_count [detailed_route_num_drvs]
save_database 6_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_routed_constraints eco.spef
report_setup eco_timing.txt
report_summary eco [list drc_count $drc_count eco_nets $dirty]
