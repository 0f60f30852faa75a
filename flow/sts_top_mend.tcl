# ----------------------------------------------------------------------------
# sts_top_mend.tcl : last mends on the closure round's routed top
# ----------------------------------------------------------------------------

# The closure round (sts_top_fix.tcl) can leave what its own repairs do not
# reach, and a second round from the first stops with RSZ-0074. This stage
# works on the closure round's extraction:
#
# * a net with a pin over the slew limit has its driver moved to a faster
#   threshold flavour, which keeps every wire, where that brings the pin
#   under the limit without taking setup or hold below their floors, and
#   a pin whose driver has no such flavour gets a buffer halfway along;
# * each router marker that the round left gets a routing blockage on its
#   layer over its box, widened by mend(marker_halo), and the nets that it
#   names are made anew, so that the global router routes them again, with
#   their new guides widened by mend(guide_widening) gcells before the
#   detailed router takes them. The blockages are removed before the
#   database is saved.
#
# Run 32's round left one pin over the limit (place14319/A, 320.9 ps at SS,
# driven by u_lane0's cfg_out_data[5] over 150 um) and two M6 shorts of
# u_evt_broadcast/net16099. Its global route ran down M7 in the gcell column
# over u_lane0's east edge and stepped over to the channel on M6, where the
# lane's obstructions and VSS pins leave no track, and every router run met
# the same place: the round strips a marker net's wires, but the global
# route of a new session keeps the guides of a net that it did not make or
# change. Made anew, the net got a guide down M3 in the gcell column at
# the lane's edge (trial on the round's database), and the router took it
# down M5 in the 0.3 um strip that the top's lane blockages leave open on
# M1 to M5 and up to M7 inside the M6 blockage (1 marker).
# With nothing to mend the stage saves the database as it came.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
source [file join [file dirname [info script]] repair.tcl]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A swapped driver must bring its pins mend(slew_margin) ps under the limit
set mend(slew_margin)  2.0
# Blockage around each marker box, in um on each side: one M6 track pitch
# (0.08 um) would let the router come down beside the same pin shape
set mend(marker_halo)  0.5
# A marker net's new guides are widened by this many gcells: the global
# route of net16099 made anew ran it down the gcell column over u_lane0's
# east edge, where the top's lane blockages leave M1 to M5 a 0.3 um strip
# and M6 nothing, and the router ran it up to M7 there (1 marker, M6)
set mend(guide_widening) 1
# A pin whose driver has no faster flavour gets a buffer on its net, where
# its setup slack keeps mend(buffer_room) ps above the floor
set mend(slew_buffer)  BUFx4f_ASAP7_75t_L
set mend(buffer_room)  30

load_database 6_fix.odb
read_lane_views
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_fix_parasitics {} {
  global corners result_dir
  foreach corner $corners {
    read_spef -corner $corner [file join $result_dir fix.spef]
  }
}

set ::clock_tree_built 1
load_constraints
read_fix_parasitics
read_sdc $::env(SDC_FILE)
read_fix_parasitics
report_summary mend_before

# Both modes at once, as in the closure round
unset_case_analysis [get_ports $design(scan_enable)]
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]
set setup_floor  [expr {min($setup_before, $route(setup_margin))}]
set hold_floor   [expr {min($hold_before, 0.0)}]

# ----------------------------------------------------------------------------
# Slew by threshold flavour
# ----------------------------------------------------------------------------

# The driver of the net of a pin (the pin itself if it is an output)
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $other
  }
  return ""
}

# The limit of a pin, as the violator report of slew_misses gives it
proc slew_limit {file_name pin_name} {
  global result_dir
  set channel [open [file join $result_dir $file_name] r]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin limit]
        && $pin eq $pin_name} {
      return $limit
    }
  }
  error "mend: no limit of $pin_name in $file_name"
}

set slew_before [slew_misses mend_slew_before.txt]
set swaps {}
set slew_left {}
dict for {pin_name slew} $slew_before {
  set pin [get_pins -quiet $pin_name]
  set driver_pin [expr {$pin eq "" ? "" : [net_driver $pin]}]
  if {$driver_pin eq "" || [get_cells -quiet -of_objects $driver_pin] eq ""} {
    puts "mend: $pin_name has no driving cell, left"
    lappend slew_left $pin_name
    continue
  }
  set driver   [get_cells -of_objects $driver_pin]
  if {[lsearch -exact -index 0 $swaps [get_full_name $driver]] >= 0} {
    continue
  }
  set limit    [slew_limit mend_slew_before.txt $pin_name]
  set original [get_property $driver ref_name]
  set loads    [lmap load [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction==input"] {
    get_full_name $load
  }]
  set kept 0
  foreach flavour {L SL} {
    if {![regsub {_ASAP7_75t_(R|L|SL)$} $original _ASAP7_75t_$flavour twin] || $twin eq $original
        || ($flavour eq "L" && [string match *_SL $original])} {
      continue
    }
    set twin_cell [lindex [get_lib_cells -quiet */$twin] 0]
    if {$twin_cell eq ""} {
      continue
    }
    replace_cell $driver $twin_cell
    # Every load of the net within the margin, judged at the limit less it
    set_max_transition [expr {$limit - $mend(slew_margin)}] [current_design]
    set tight [slew_misses mend_slew_trial.txt]
    set_max_transition $limit [current_design]
    set net_ok 1
    foreach load $loads {
      if {[dict exists $tight $load]} {
        set net_ok 0
      }
    }
    # and no pin elsewhere newly over the limit
    set misses [slew_misses mend_slew_trial.txt]
    set new_misses [lmap name [dict keys $misses] {expr {[dict exists $slew_before $name] ? [continue] : $name}}]
    puts [format "mend: %s %s to %s: %s %.1f to %.1f ps, setup %.1f ps, hold %.1f ps, %d new pins over the limit" \
      [get_full_name $driver] $original $twin $pin_name $slew [pin_slew_ps $pin] \
      [worst_slack -max] [worst_slack -min] [llength $new_misses]]
    if {$net_ok && [llength $new_misses] == 0
        && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
      lappend swaps [list [get_full_name $driver] $original $twin]
      set kept 1
      break
    }
    replace_cell $driver [lindex [get_lib_cells */$original] 0]
  }
  if {!$kept} {
    puts "mend: $pin_name left over the limit: no faster flavour of $original brings it under"
    lappend slew_left $pin_name
  }
}
puts "mend: [dict size $slew_before] pins over the slew limit, [llength $swaps] drivers swapped, [llength $slew_left] left"

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# {layer x1 y1 x2 y2 nets} of each marker of a detailed-route report
proc read_markers {path} {
  if {![file exists $path]} {
    error "mend: no marker report $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set markers {}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^violation type:} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $layer $x1 $y1 $x2 $y2 $nets]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(cat|comment):} $line]} {
      error "mend: unread line in $path: $line"
    }
  }
  return $markers
}

set markers  [read_markers [file join $result_dir fix_drc.rpt]]
set touched  [dict create]
set marker_names {}
set blockages {}
foreach marker $markers {
  lassign $marker layer_name x1 y1 x2 y2 names
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: marker report names $name, which is no net"
    }
    if {![$net isSpecial]} {
      dict set touched $name $net
      if {$name ni $marker_names} {
        lappend marker_names $name
      }
    }
  }
  set layer [[$block getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "mend: marker on unknown layer $layer_name"
  }
  set box [lmap {value sign} [list $x1 -1 $y1 -1 $x2 1 $y2 1] {
    expr {round(($value + $sign * $mend(marker_halo)) * $dbu)}
  }]
  lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
  puts "mend: blockage on $layer_name over [lmap v $box {expr {$v / double($dbu)}}] for [join $names {, }]"
}
puts "mend: [llength $markers] markers, [dict size $touched] nets to route again"

# Destroys a signal net and makes it again with the same name, rule and
# pins; returns the new net
proc renew_net {net} {
  set block [ord::get_db_block]
  set name  [$net getName]
  set rule  [$net getNonDefaultRule]
  set type  [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  return $net
}

# Widens each guide of a net by `cells` gcells on every side, within the
# die, so that the router may take tracks beside a gcell that the lanes'
# blockages leave almost without any
proc widen_guides {net cells} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set grid_x [[$block getGCellGrid] getGridX]
  set step  [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set reach [expr {$cells * $step}]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
      [$guide isConnectedToTerm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $guides] == 0} {
    error "mend: [$net getName] has no guide after the global route"
  }
  $net clearGuides
  foreach entry $guides {
    lassign $entry layer via_layer congested to_term x1 y1 x2 y2
    set rect [odb::Rect]
    $rect init [expr {max($x1 - $reach, [$die xMin])}] [expr {max($y1 - $reach, [$die yMin])}] \
               [expr {min($x2 + $reach, [$die xMax])}] [expr {min($y2 + $reach, [$die yMax])}]
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsConnectedToTerm $to_term
  }
  puts "mend: [llength $guides] guides of [$net getName] widened by $cells gcells ([ord::dbu_to_microns $reach] um)"
}

# The point of a pin, in dbu
proc pin_point {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "mend: no shape of [get_full_name $pin]"
  }
  return [list $x $y]
}

set attempts  0
set drc_count 0
set buffers   0
set buffer_cells {}
set access_file [file join $result_dir mend_access.txt]
if {[llength $slew_left] + [dict size $touched] > 0} {
  # As in the closure round: new cells are legalised as they are made, on a
  # legaliser grid that a pass with every cell locked builds
  global_route -start_incremental -congestion_iterations 5 -allow_congestion
  set held_cells [lock_placed_cells]
  detailed_placement
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
  est::set_parasitics_src global_routing

  # --------------------------------------------------------------------------
  # Slew that no flavour mends: a buffer halfway along the net
  # --------------------------------------------------------------------------

  # A pin whose driver has no faster flavour (a lane's output) gets a buffer
  # in front of it, halfway between the driver's pin and its own, where its
  # setup slack has room for one. Run 32's place14319/A hung on 150 um of
  # wire from u_lane0's cfg_out_data[5] along the north edge.
  set master [lindex [get_lib_cells */$mend(slew_buffer)] 0]
  if {$master eq ""} {
    error "mend: no library cell $mend(slew_buffer)"
  }
  set new_cells {}
  foreach pin_name $slew_left {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      puts "mend: $pin_name is no cell input, left"
      continue
    }
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $setup_floor + $mend(buffer_room)} {
      puts [format "mend: %s left, %.1f ps of setup has no room for a buffer" $pin_name $setup]
      continue
    }
    set driver_pin [net_driver $pin]
    lassign [pin_point $driver_pin] x1 y1
    lassign [pin_point $pin] x2 y2
    set location [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] \
                       [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]]
    set name mend_slew$buffers
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location $location -buffer_name $name -net_name mend_slew_net$buffers
    # insert_buffer appends a number to the name: the new cell is the one
    # that now drives the pin
    set inst [sta::sta_to_db_inst [get_cells -of_objects [net_driver $pin]]]
    if {![string match ${name}* [$inst getName]]} {
      error "mend: $pin_name is driven by [$inst getName] after the buffer went in"
    }
    lappend new_cells $inst
    lappend buffer_cells [list [$inst getName] [[$inst getMaster] getName]]
    incr buffers
    puts [format "mend: %s buffered by %s at %s, setup %.1f ps before" $pin_name [$inst getName] $location $setup]
  }

  # Only the new cells move, with a site free on each side
  if {[llength $new_cells] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set_placement_padding -instances [lmap inst $new_cells {sta::find_instance [$inst getName]}] \
      -left 1 -right 1
    detailed_placement -max_displacement {50 10}
    check_placement -verbose
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $new_cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  puts [format "mend: setup %.1f ps, hold %.1f ps with %d buffers (new nets on their global route)" \
    [worst_slack -max] [worst_slack -min] $buffers]

  # --------------------------------------------------------------------------
  # Routing
  # --------------------------------------------------------------------------

  foreach net [access_nets $access_file] {
    dict set touched [$net getName] $net
  }
  strip_wires [dict values $touched]
  # A marker net is made anew, so that the global router routes it again:
  # the incremental global route of a new session knows only nets made or
  # changed in it, and a net whose wires were only stripped keeps its old
  # guides (trial on run 32's closure round: "rerouting 0 nets", and the
  # old guide ran net16099 down M7 over u_lane0's edge and into the lane on
  # M6, which the closure round and this stage's first run routed again
  # into the same lane obstructions)
  foreach name $marker_names {
    dict set touched $name [renew_net [dict get $touched $name]]
  }
  puts "mend: [dict size $touched] nets to route again, [llength $marker_names] of them made anew"
  global_route -end_incremental -congestion_iterations 5 -allow_congestion
  foreach name $marker_names {
    widen_guides [dict get $touched $name] $mend(guide_widening)
  }
  set_routing_layers -signal $tech(layer,min)-$tech(layer,max,$top) \
    -clock $tech(layer,clock_min)-$tech(layer,max,$top)
  route_round [file join $result_dir mend_drc.rpt] $access_file \
    [list -droute_end_iter $route(end_iteration)]
  set attempts  [expr {1 + [llength [access_cell_names $access_file]]}]
  set drc_count [detailed_route_num_drvs]
} else {
  close [open [file join $result_dir mend_drc.rpt] w]
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set_case_analysis 0 [get_ports $design(scan_enable)]
global_connect
save_database 6_mend.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open [file join $result_dir mend_changes.txt] w]
puts $channel "# cells that the mend stage swapped or added (name, master before, master after)"
foreach swap $swaps {
  puts $channel [format "%-64s %-26s %s" {*}$swap]
}
foreach cell $buffer_cells {
  puts $channel [format "%-64s %-26s %s" [lindex $cell 0] - [lindex $cell 1]]
}
close $channel

load_routed_constraints mend.spef
unset_case_analysis [get_ports $design(scan_enable)]
set slew_after [slew_misses mend_slew_after.txt]
set hold_after [worst_slack -min]
set_case_analysis 0 [get_ports $design(scan_enable)]
puts [format "mend: slew pins %d to %d, %d drivers swapped, %d buffers; markers %d to %d in %d router runs, %d nets routed again; setup %.1f to %.1f ps, hold %.1f to %.1f ps (scan_en free)" \
  [dict size $slew_before] [dict size $slew_after] [llength $swaps] $buffers [llength $markers] $drc_count $attempts \
  [dict size $touched] $setup_before [worst_slack -max] $hold_before $hold_after]
report_setup mend_timing.txt
report_summary mend [list slew_pins_before [dict size $slew_before] slew_pins_after [dict size $slew_after] \
  flavour_swaps [llength $swaps] slew_buffers $buffers markers_before [llength $markers] nets_rerouted [dict size $touched] \
  router_runs $attempts drc_count $drc_count]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir mend_electrical.txt]
