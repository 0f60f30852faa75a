# ----------------------------------------------------------------------------
# sts_top_fix.tcl : closure round on the routed top, with new cells and wires
# ----------------------------------------------------------------------------

# The swap round (eco.tcl) changes no wire, so what it cannot mend by a
# threshold flavour stays: hold misses on paths with no data cell to slow
# (an input port straight into a register, a scan hop), slew on nets whose
# routed load is beyond any flavour of their driver, and the router's last
# markers. Run 27 left 9 hold endpoints, 137 slew pins at SS and 2 markers
# on one net after that round. This round, on the swap round's extraction:
#
# * puts hold cells in front of each endpoint under fix(hold_target),
# * buffers each net with a pin over the slew limit, every other net held,
# * takes the wires off the nets that the router's markers name,
#
# legalises only the new and resized cells, and routes again the nets whose
# pins changed or moved. With nothing to mend it saves the database as it
# came.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] repair.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Hold cells go in front of every endpoint under fix(hold_target) with
# scan_en free: the sign-off's extraction read a scan input's hold 1.3 ps
# below the flow's (run 13), and the round's own new wires move neighbouring
# nets a little. An endpoint takes a cell only while its setup slack keeps
# fix(hold_setup_room) over the route's margin, the delay of one such cell
# at SS with its wire.
set fix(hold_target)      5
set fix(hold_cell)        HB1xp67_ASAP7_75t_R
set fix(hold_cells_max)   4
set fix(hold_setup_room)  30
# The slew repair estimates the nets that it changes from their placement
# with a signal wire resistance of fix(slew_wire_res) kohm/um, and works to
# fix(slew_margin) below the limit. On run 28's routed top the four worst
# nets over the limit ran 141 to 156 um, mostly on M2 and M3, and their
# extracted wire delay was 2.7 times what the fitted signal estimate (0.0208
# kohm/um) gave. The global-route estimate read them at 45 to 185 ps
# against 325 to 356 extracted, so the round of run 28 left them as they
# were, or split net16208 with BUFx2 cells that reached 413 ps. At 0.0646
# kohm/um the placement estimate read the four at -10% to +24% of the
# extraction (probe on run 28's swap-round database). Fanout above 32 is
# split.
set fix(slew_wire_res)    0.0646
set fix(slew_margin)      20
set fix(max_fanout)       32
# Port registers farther than fix(skew_target) of the sign-off's limit (5%
# of the period) from their clock's mean have their tree driver moved to a
# faster or slower flavour, up to fix(skew_steps) times (port_skew.tcl).
set fix(skew_share)       0.05
set fix(skew_target)      0.9
set fix(skew_steps)       20
# A late port register that no flavour brings in has its clock pin moved
# up its own branch, at most fix(reparent_levels) buffers, onto a net whose
# driver lies within the tree's leaf wire bound (cts(leaf_wire), 50 um).
set fix(reparent_levels)  3

# make runs one round, from the swap round. FIX_ROUND=2 runs another from
# the first; on run 28 that stopped in repair_design with RSZ-0074 (no
# global route to build the tree of a net that the first round had made),
# and it moved 13 more port registers up their branches, each one loading
# the branch of the next (runs record 22).
set round  [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set stem   [expr {$round == 1 ? "fix" : "fix$round"}]
set source [expr {$round == 1 ? "eco" : ($round == 2 ? "fix" : "fix[expr {$round - 1}]")}]
set source_markers [expr {$round == 1 ? "route_drc.rpt" : "${source}_drc.rpt"}]

load_database 6_$source.odb
read_lane_views

set block [ord::get_db_block]

# The source stage's extraction of this database is read, not made again
proc read_eco_parasitics {} {
  global corners result_dir source
  foreach corner $corners {
    read_spef -corner $corner [file join $result_dir $source.spef]
  }
}

set ::clock_tree_built 1
load_constraints
read_eco_parasitics
read_sdc $::env(SDC_FILE)
read_eco_parasitics
report_summary ${stem}_before

# ----------------------------------------------------------------------------
# Port-register skew
# ----------------------------------------------------------------------------

# Judged in function mode, as the sign-off's port skew is. A flavour swap
# keeps every wire.
set port_names [port_register_names]
set skew_swaps [mend_port_skew $port_names $fix(skew_share) $fix(skew_target) $fix(skew_steps) \
  [expr {min([worst_slack -max], $route(setup_margin))}] [expr {min([worst_slack -min], 0.0)}]]
set skew_after [port_skew_worst $port_names $fix(skew_share)]
puts [format "fix: %d port registers, %d tree cells swapped, farthest %s at %+.1f ps (%s), %.2f of the limit" \
  [dict size $port_names] [llength $skew_swaps] [lindex $skew_after 1] [lindex $skew_after 2] \
  [lindex $skew_after 3] [lindex $skew_after 0]]

# Both modes' paths are judged at once: with scan_en free the scan hops'
# hold checks and the scan-enable nets' slew are timed too.
unset_case_analysis [get_ports $design(scan_enable)]

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Each instance's master and place, so that new, resized and moved cells can
# be told apart afterwards
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set state_before [instance_state]
set nets_before  [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# ----------------------------------------------------------------------------
# Work lists
# ----------------------------------------------------------------------------

# Endpoints under the hold target, worst first
proc hold_endpoints {target} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
  return $ends
}

# The input pin on end_pin's worst hold path, nearest the endpoint, whose
# setup slack is at least min_setup; empty if the path has none before its
# start point
proc hold_cell_pin {end_pin min_setup} {
  set path_end [lindex [find_timing_paths -path_delay min -to $end_pin] 0]
  if {$path_end eq ""} {
    return ""
  }
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
      break
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup >= $min_setup} {
      return $pin
    }
  }
  return ""
}

# Nets that the route stage's marker report names
proc marker_nets {} {
  global result_dir
  set path [file join $result_dir $::source_markers]
  if {![file exists $path]} {
    error "fix: no marker report $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "fix: marker report names $name, which is no net"
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return $nets
}

set slew_before [slew_misses ${stem}_slew_before.txt]
set hold_ends   [hold_endpoints $fix(hold_target)]
set markers     [marker_nets]
puts "fix: [dict size $slew_before] pins over the slew limit, [llength $hold_ends] endpoints under $fix(hold_target) ps of hold, [dict size $markers] nets under router markers"

# A cell whose master changed only in flavour, in place, keeps its wires
proc flavour_only {state_before inst} {
  set name [$inst getName]
  if {![dict exists $state_before $name]} {
    return 0
  }
  lassign [dict get $state_before $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  regsub {_(L|R|SL)$} $master {} base
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} now_base
  return [expr {$base eq $now_base && $x == $now_x && $y == $now_y && $orient eq [$inst getOrient]}]
}

set drc_count  0
set hold_cells 0
set touched    [dict create]
set attempts   0
set access_file [file join $result_dir ${stem}_access.txt]
set skew_nets {}
set skew_late [expr {[lindex $skew_after 0] > $fix(skew_target) && [lindex $skew_after 2] > 0}]
if {[dict size $slew_before] + [llength $hold_ends] + [dict size $markers] + $skew_late > 0} {

  # Nets that this round changes are timed on their global route, while
  # every other net keeps the extraction. Without a source the repair timed
  # a changed net as if it had no wire (EST-0027), and a hold cell's own
  # driver net with it.
  # With that source, each new cell is legalised as it is made, which needs
  # the legaliser's grid: a pass with every cell locked builds it and moves
  # nothing (without it, insert_buffer stopped with signal 8 in
  # Opendp::pointOffMacro).
  global_route -start_incremental -congestion_iterations 5 -allow_congestion
  set held_cells [lock_placed_cells]
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  est::set_parasitics_src global_routing

  # --------------------------------------------------------------------------
  # Port-register skew that no flavour mends
  # --------------------------------------------------------------------------

  set skew_setup_floor [expr {min([worst_slack -max], $route(setup_margin))}]
  set skew_hold_floor  [expr {min([worst_slack -min], 0.0)}]
  # A register that cannot move within the floors stays, and the next one
  # out is taken: run 31's closure trial left u_cmd_router/held_lane[1]
  # (no setup room) at 0.96 and stopped, and after the route
  # u_evt_broadcast/held_lane[3], never taken, stood at 1.02 of the limit.
  set skew_held {}
  while {[llength $skew_nets] < 2 * $fix(skew_steps) && [llength $skew_held] < $fix(skew_steps)} {
    set result [reparent_late_register $port_names $fix(skew_share) $fix(skew_target) \
      $fix(reparent_levels) $cts(leaf_wire) $skew_setup_floor $skew_hold_floor $skew_held]
    if {$result eq ""} {
      break
    }
    if {[lindex $result 0] eq "held"} {
      lappend skew_held [lindex $result 1]
      continue
    }
    lappend skew_nets {*}[lrange $result 1 end]
  }

  # --------------------------------------------------------------------------
  # Hold
  # --------------------------------------------------------------------------

  # Each endpoint takes hold cells, one at a time, until its hold slack
  # reaches the target. A cell goes on the endpoint's worst hold path, in
  # front of the input pin nearest the endpoint whose setup slack keeps
  # fix(hold_setup_room) above the margin, which covers one more cell at SS.
  # Where the hold path joins a longer setup path, that pin lies ahead of
  # the join (run 31: cmd_valid into u_cmd_router/held_price[9] had 9.4 ps
  # of setup at the register and left -2.3 ps of hold at FF).
  unset_dont_use $tech(hold_cells)
  set master [lindex [get_lib_cells */$fix(hold_cell)] 0]
  if {$master eq ""} {
    error "fix: no library cell $fix(hold_cell)"
  }
  foreach entry $hold_ends {
    lassign $entry name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "fix: hold endpoint $name is a port, left"
      continue
    }
    for {set count 0} {$count < $fix(hold_cells_max)} {incr count} {
      set hold  [get_property $pin slack_min]
      if {$hold >= $fix(hold_target)} {
        break
      }
      set load [hold_cell_pin $pin [expr {$route(setup_margin) + $fix(hold_setup_room)}]]
      if {$load eq ""} {
        puts [format "fix: %s keeps %.1f ps of hold, no pin on its hold path leaves setup room" $name $hold]
        break
      }
      lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
      insert_buffer -buffer_cell $master -net [get_nets -of_objects $load] -load_pins $load \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${stem}_hold$hold_cells -net_name ${stem}_hold_net$hold_cells
      incr hold_cells
    }
    puts [format "fix: %s hold %.1f to %.1f ps" $name $slack [get_property $pin slack_min]]
  }
  set_dont_use $tech(hold_cells)

  # --------------------------------------------------------------------------
  # Slew
  # --------------------------------------------------------------------------

  # Repair buffers the nets that carry a pin over the limit, with every other
  # net held by dont_touch. Its estimate of a long net read about half the
  # extracted far-end slew (runs record 21), so it works to a margin of
  # fix(slew_margin) and splits fanout above fix(max_fanout).
  set repair_nets [dict create]
  dict for {pin slew} $slew_before {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} {
      set sta_pin [get_ports -quiet $pin]
    }
    set net [get_nets -quiet -of_objects $sta_pin]
    if {$net ne ""} {
      dict set repair_nets [string map {\\ {}} [get_full_name $net]] 1
    }
  }
  # The timer names a bus bit without the database's escapes
  # (event_discards[16] for event_discards\[16\]); run 28's round held two
  # such nets and left them over the limit.
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]
        || [dict exists $repair_nets [string map {\\ {}} [$net getName]]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  puts "fix: [dict size $repair_nets] nets to repair for slew: [lsort [dict keys $repair_nets]]"
  if {[dict size $repair_nets] > 0} {
    # The buffers are the trunk's flavour: with RVT ones the enable tree of
    # u_cmd_router's lane 7 registers lost 65 ps of setup (trial on run 27).
    unset_dont_use [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
    set_dont_use [concat $tech(dont_use) [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]]
    set_max_fanout $fix(max_fanout) [current_design]
    # est:: gives farads a metre, set_wire_rc takes fF a micron
    set_wire_rc -signal -resistance $fix(slew_wire_res) \
      -capacitance [expr {[est::wire_signal_capacitance [lindex $corners 0]] * 1e9}]
    est::set_parasitics_src placement
    foreach pin [dict keys $slew_before] {
      set sta_pin [get_pins -quiet $pin]
      if {$sta_pin ne ""} {
        puts [format "fix: %s %.1f ps extracted, %.1f ps on the repair's estimate" $pin \
          [dict get $slew_before $pin] [pin_slew_ps $sta_pin]]
      }
    }
    repair_design -slew_margin $fix(slew_margin) -cap_margin $fix(slew_margin)
    set slew_repaired [slew_misses ${stem}_slew_repaired.txt]
    puts "fix: [dict size $slew_repaired] pins over the slew limit after the repair (changed nets on its estimate)"
    est::set_parasitics_src global_routing
    source [file join $::env(TECH_DIR) rc.tcl]
    set_max_fanout 100000 [current_design]
    unset_dont_use [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
    set_dont_use $tech(dont_use)
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  puts [format "fix: setup %.1f ps after the hold cells and slew buffers (changed nets on their global route)" \
    [worst_slack -max]]

  # Setup that the new cells cost is won back on them alone: every cell and
  # net that was there before this round is held while timing repair sizes
  # and rebuffers the new ones.
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $state_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[dict exists $nets_before [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_timing -setup -setup_margin $route(setup_margin) -skip_pin_swap -skip_gate_cloning
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  puts [format "fix: setup %.1f ps, hold %.1f ps after repair of the new cells" [worst_slack -max] [worst_slack -min]]
  if {[info exists ::env(FIX_STOP_BEFORE_ROUTE)] && $::env(FIX_STOP_BEFORE_ROUTE) ne ""} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    error "fix: stopped before routing, as FIX_STOP_BEFORE_ROUTE asks (a trial)"
  }

  # --------------------------------------------------------------------------
  # Legalisation
  # --------------------------------------------------------------------------

  # Every cell that kept its master is locked, so that legalisation moves
  # only the cells that this round added or resized. They keep a site free
  # on each side, so that none stands against a cell whose wires stay.
  set locked {}
  set new    {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state_before $name]
        && ([lindex [dict get $state_before $name] 0] eq [[$inst getMaster] getName]
            || [flavour_only $state_before $inst])} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend new $inst
    }
  }
  set padded {}
  foreach inst $new {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      error "fix: [$inst getName] is not in the timing network"
    }
    lappend padded $sta_inst
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement -max_displacement {50 10}
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # --------------------------------------------------------------------------
  # Wires to route again
  # --------------------------------------------------------------------------

  # The nets of every new, resized, moved or turned cell lose their wires,
  # and so do the marker nets.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $state_before $name] && [dict get $state_before $name] eq $now
        || [flavour_only $state_before $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $markers {
    dict set touched $name $net
  }
  foreach name $skew_nets {
    dict set touched $name [$block findNet $name]
  }
  # Cells on which an earlier run of this round met DRT-1231 (route_round)
  foreach net [access_nets $access_file] {
    dict set touched [$net getName] $net
  }
  strip_wires [dict values $touched]
  puts "fix: $hold_cells hold cells, $changed cells new or changed, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_iterations 5 -allow_congestion

  # --------------------------------------------------------------------------
  # Detailed routing
  # --------------------------------------------------------------------------

  set_routing_layers -signal $tech(layer,min)-$tech(layer,max,$top) \
    -clock $tech(layer,clock_min)-$tech(layer,max,$top)
  route_round [file join $result_dir ${stem}_drc.rpt] $access_file \
    [list -droute_end_iter $route(end_iteration)]
  set attempts [expr {1 + [llength [access_cell_names $access_file]]}]
  set drc_count [detailed_route_num_drvs]
}

# A round that routed nothing leaves the next one an empty marker report,
# since its source had no marker either
set violations [file join $result_dir ${stem}_drc.rpt]
if {$attempts == 0} {
  close [open $violations w]
}

set_case_analysis 0 [get_ports $design(scan_enable)]
global_connect
save_database 6_$stem.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open [file join $result_dir ${stem}_changes.txt] w]
puts $channel "# cells that the closure round added, resized or moved (name, master before, master after)"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $state_before $name] && [dict get $state_before $name] eq $now} {
    continue
  }
  set before [expr {[dict exists $state_before $name] ? [lindex [dict get $state_before $name] 0] : "-"}]
  puts $channel [format "%-64s %-26s %s" $name $before [[$inst getMaster] getName]]
}
foreach swap $skew_swaps {
  lassign $swap name before
  puts $channel [format "%-64s %-26s %s" $name $before [[[$block findInst $name] getMaster] getName]]
}
close $channel

load_routed_constraints $stem.spef
unset_case_analysis [get_ports $design(scan_enable)]
set slew_after [slew_misses ${stem}_slew_after.txt]
set hold_after [llength [hold_endpoints 0]]
set_case_analysis 0 [get_ports $design(scan_enable)]
set skew_final [port_skew_worst $port_names $fix(skew_share)]
puts [format "fix: port skew after the route: farthest %s at %+.1f ps (%s), %.2f of the limit" \
  [lindex $skew_final 1] [lindex $skew_final 2] [lindex $skew_final 3] [lindex $skew_final 0]]
puts [format "fix: slew pins %d to %d, hold endpoints under %s ps %d, under 0 ps after %d; setup %.1f to %.1f ps, hold %.1f to %.1f ps (scan_en free before); %d nets routed again in %d router runs, %d markers" \
  [dict size $slew_before] [dict size $slew_after] $fix(hold_target) [llength $hold_ends] $hold_after \
  $setup_before [worst_slack -max] $hold_before [worst_slack -min] [dict size $touched] $attempts $drc_count]
report_setup ${stem}_timing.txt
report_summary $stem [list port_skew_swaps [llength $skew_swaps] port_skew_moves [expr {[llength $skew_nets] / 2}] \
  port_skew_ratio [format %.3f [lindex $skew_final 0]] slew_pins_before [dict size $slew_before] slew_pins_after [dict size $slew_after] \
  hold_cells $hold_cells nets_rerouted [dict size $touched] router_runs $attempts drc_count $drc_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir ${stem}_electrical.txt]
