# ----------------------------------------------------------------------------
# lane_fix.tcl : slew round on the routed lane, drivers moved
# ----------------------------------------------------------------------------

# The swap round keeps every wire, so a net whose routed load is beyond any
# flavour of its driver stays over the slew limit. Run 31's lane left 14
# scan-enable pins at 324 to 333 ps against 320 at FF, all on one net whose
# BUFx24 driver stood at a corner of its 65 loads. This round moves the
# driver of each such net to the centre of its loads and routes that net and
# the driver's input net again. It adds and resizes no cell, so the lane's
# abstract and timing views keep their content and the top built on them
# stays valid. With nothing over the limit it saves the database as it came.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] repair.tcl]

load_database 6_eco.odb

set block [ord::get_db_block]
set access_file [file join $result_dir fix_access.txt]

# The swap round's extraction of this database is read, not made again
proc read_eco_parasitics {} {
  global corners result_dir
  foreach corner $corners {
    read_spef -corner $corner [file join $result_dir eco.spef]
  }
}

set ::clock_tree_built 1
load_constraints
read_eco_parasitics
read_sdc $::env(SDC_FILE)
read_eco_parasitics

# Both modes at once: the scan-enable nets are timed with scan_en free
unset_case_analysis [get_ports $design(scan_enable)]
report_summary fix_before

# ----------------------------------------------------------------------------
# Work list
# ----------------------------------------------------------------------------

set slew_before [slew_misses fix_slew_before.txt]

# The driver of each net that carries a pin over the limit. Only a cell with
# one signal input and one output is moved, and a net driven by a port
# stops the round.
set drivers [dict create]
dict for {pin slew} $slew_before {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    error "fix: $pin is over the slew limit at a port"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "fix: [$net getName] has no cell driver"
  }
  set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    error "fix: [$driver getName] drives [$net getName] and has [llength $inputs] signal inputs"
  }
  dict set drivers [$driver getName] [list $driver $net [[lindex $inputs 0] getNet]]
}
puts "fix: [dict size $slew_before] pins over the slew limit on [dict size $drivers] nets"

# ----------------------------------------------------------------------------
# Driver moves
# ----------------------------------------------------------------------------

set touched [dict create]
set moves   {}
if {[dict size $drivers] > 0} {

  # The legaliser needs its grid: a pass with every cell locked builds it
  # and moves nothing
  global_route -start_incremental -congestion_iterations 5 -allow_congestion
  set held_cells [lock_placed_cells]
  detailed_placement

  # Each driver goes to the mean place of its loads, and only the drivers
  # are free while the legaliser finds them a site. They keep a site free on
  # each side, so that none stands against a cell whose wires stay.
  dict for {name entry} $drivers {
    lassign $entry driver net input
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    lassign [$driver getLocation] from_x from_y
    $driver setPlacementStatus PLACED
    $driver setLocation $x $y
    lappend moves [list $name $from_x $from_y]
    dict set touched [$net getName] $net
    dict set touched [$input getName] $input
  }
  set_placement_padding -instances [lmap name [dict keys $drivers] {sta::find_instance $name}] -left 1 -right 1
  detailed_placement -max_displacement {20 5}
  check_placement -verbose
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  foreach move $moves {
    lassign $move name from_x from_y
    lassign [[$block findInst $name] getLocation] x y
    puts [format "fix: %s moved from (%.2f, %.2f) to (%.2f, %.2f) um" $name \
      [ord::dbu_to_microns $from_x] [ord::dbu_to_microns $from_y] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

  # Cells on which an earlier run of this round met DRT-1231 (route_round)
  foreach net [access_nets $access_file] {
    dict set touched [$net getName] $net
  }
  strip_wires [dict values $touched]
  global_route -end_incremental -congestion_iterations 5 -allow_congestion

  set_routing_layers -signal $tech(layer,min)-$tech(layer,max,$top) \
    -clock $tech(layer,clock_min)-$tech(layer,max,$top)
  route_round [file join $result_dir fix_drc.rpt] $access_file {}
  set drc_count [detailed_route_num_drvs]
} else {
  set drc_count 0
  close [open [file join $result_dir fix_drc.rpt] w]
}

set_case_analysis 0 [get_ports $design(scan_enable)]
global_connect
save_database 6_fix.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_routed_constraints fix.spef
unset_case_analysis [get_ports $design(scan_enable)]
set slew_after [slew_misses fix_slew_after.txt]
set_case_analysis 0 [get_ports $design(scan_enable)]
puts [format "fix: slew pins %d to %d, %d drivers moved, %d nets routed again, %d markers" \
  [dict size $slew_before] [dict size $slew_after] [llength $moves] [dict size $touched] $drc_count]
report_setup fix_timing.txt
report_summary fix [list slew_pins_before [dict size $slew_before] slew_pins_after [dict size $slew_after] \
  drivers_moved [llength $moves] nets_rerouted [dict size $touched] drc_count $drc_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir fix_electrical.txt]
