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

# Cells are compared by place and footprint, so a threshold swap leaves a
# net unchanged.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        $footprint [$inst getLocation] [$inst getOrient]]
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

# The router's callbacks follow every swapped cell, so the nets are routed
# globally first (without it the resizer stops with signal 11). Setup is
# repaired by threshold swaps alone: the three flavours share one layout,
# so no wire changes. Sizing and hold buffers moved their neighbours, and
# the routes again then stopped with DRT-1231 on untouched pins in each of
# several rounds, every round starting the router from its first pass.
set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) $route(adjustment)
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
global_route -congestion_iterations $route(congestion_iterations)
estimate_parasitics -placement
read_route_parasitics
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -setup -setup_margin $route(setup_margin) -repair_tns 100 -sequence vt_swap
read_sdc $::env(SDC_FILE)

# Any net that changed would need its wires again
set changed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
if {$changed > 0} {
  error "eco: the repair changed $changed nets"
}
global_connect

save_database 6_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_routed_constraints eco.spef
report_setup eco_timing.txt
report_summary eco
