# ----------------------------------------------------------------------------
# eco.tcl : post-route repair by threshold swaps on extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 6_route.odb

# A level built on partitions reads their timing views, which its settings
# name (the top's read_lane_views).
if {[llength [info procs read_lane_views]] > 0} {
  read_lane_views
}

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
# Wire snapshot
# ----------------------------------------------------------------------------

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    incr count
  }
  return $count
}

proc routed_nets {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set shapes [$net getName] [wire_shapes $net]
    }
  }
  return $shapes
}

set wires_before [routed_nets]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc flavour_twin {cell flavour} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$flavour twin] || $twin eq $name} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}

proc swap_cell {cell master} {
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# Worst hold slack through the cell, over both corners
proc hold_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# The swaps below are made with scan_en free, so the hold checks of the
# chains' scan inputs, which shift mode times, guard every change too.
unset_case_analysis [get_ports $design(scan_enable)]

# ----------------------------------------------------------------------------
# Setup repair by threshold swaps
# ----------------------------------------------------------------------------

# Each step moves the slowest cell on the worst path left under the margin
# to SLVT, and undoes the swap if that endpoint gains nothing or the cell
# keeps less hold slack than the margin.
#
# The flavours share one layout, so no wire changes. The global router stays
# unloaded because its callbacks strip the wires of every net on a swapped
# cell. XOR, XNOR and half adders are skipped, as replace_cell stops on them
# with two corners loaded.
set swapped [dict create]
set tried   [dict create]
for {set step 0} {$step < 500} {incr step} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $route(setup_margin) -sort_by_slack]
  set chosen ""
  foreach path_end $ends {
    set slowest 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell  [get_cells -of_objects $pin]
        set delay [expr {$arrival - $previous}]
        if {$delay > $slowest && ![dict exists $tried [get_full_name $cell]]
            && ![regexp {^(XOR|XNOR|HA)} [get_property $cell ref_name]]
            && [flavour_twin $cell SL] ne ""} {
          set slowest $delay
          set chosen  $cell
        }
      }
      set previous $arrival
    }
    if {$chosen ne ""} {
      set endpoint [get_property $path_end endpoint]
      set slack    [get_property $path_end slack]
      break
    }
  }
  if {$chosen eq ""} {
    break
  }

  set name     [get_full_name $chosen]
  set original [get_property $chosen ref_name]
  dict set tried $name 1
  replace_cell $chosen [flavour_twin $chosen SL]
  if {[get_property $endpoint slack_max] <= $slack || [hold_slack $chosen] < $route(hold_margin)} {
    swap_cell $chosen $original
  } else {
    dict set swapped $name [list $chosen $original]
  }
}
set setup_swaps [dict size $swapped]

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------

# {pin {limit slew}} for each pin over its slew limit
proc slew_violations {} {
  global result_dir
  set path [file join $result_dir eco_slew.txt]
  report_check_types -max_slew -violators -digits 2 > $path
  set channel [open $path r]
  set lines [split [read $channel] \n]
  close $channel
  set found [dict create]
  foreach line $lines {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      dict set found $pin [list $limit $slew]
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unread line in the slew report: $line"
    }
  }
  return $found
}

# The cell that drives a pin's or port's net, or nothing where an input port
# drives it
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne "" && [get_property $pin direction] eq "output"} {
    return [get_cells -of_objects $pin]
  }
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
    if {$pin eq ""} {
      error "eco: no pin or port $pin_name"
    }
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# Worst ratio of slew to limit over the pins of the nets on the cell's outputs
proc output_slew_ratio {cell limit} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew / $limit > $worst} {
        set worst [expr {$slew / $limit}]
      }
    }
  }
  return $worst
}

set drivers [dict create]
dict for {pin figures} [slew_violations] {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    continue
  }
  set name   [get_full_name $driver]
  set limit  [lindex $figures 0]
  if {![dict exists $drivers $name] || $limit < [lindex [dict get $drivers $name] 1]} {
    dict set drivers $name [list $driver $limit]
  }
}

# A driver moves to SLVT when that lowers the slew on its nets and keeps the
# hold margin. A larger size would need new wires, and the detailed router
# run on this routed block stops with DRT-1231 on pins it never touched, so
# a miss that the swap leaves stays in the electrical report.
dict for {name entry} $drivers {
  lassign $entry driver limit
  set twin [flavour_twin $driver SL]
  if {$twin eq ""} {
    continue
  }
  set original [get_property $driver ref_name]
  set ratio    [output_slew_ratio $driver $limit]
  replace_cell $driver $twin
  if {[output_slew_ratio $driver $limit] < $ratio && [hold_slack $driver] >= $route(hold_margin)} {
    dict set swapped $name [list $driver $original]
  } else {
    swap_cell $driver $original
  }
}
set slew_swaps [expr {[dict size $swapped] - $setup_swaps}]

# ----------------------------------------------------------------------------
# Hold repair by threshold swaps
# ----------------------------------------------------------------------------

# Sign-off's extraction read a scan input's hold at FF 1.3 ps below the
# route stage's (run 13), so every endpoint is brought to hold_target. A data
# cell on the path moves to RVT, which is slower, when that raises the
# endpoint's hold slack and the cell keeps the setup margin. Of the cells on
# the path, the one with the most setup slack goes first.
proc setup_slack {cell} {
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Flat timing of a top read hold inside a block 4 to 6 ps worse than the
# block alone, so the target leaves that room as well.
set hold_target 8
set hold_swaps  0
for {set step 0} {$step < 500} {incr step} {
  set ends [find_timing_paths -path_delay min -group_path_count 50 \
    -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack]
  set candidates {}
  foreach path_end $ends {
    set cells {}
    foreach point [lrange [get_property $path_end points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_cells -of_objects $pin]
      }
    }
    lappend candidates [list [get_property $path_end endpoint] [get_property $path_end slack] $cells]
  }

  # Path ends do not outlive the slack queries below, so they are read first
  set chosen ""
  foreach candidate $candidates {
    lassign $candidate endpoint slack cells
    set best -1e9
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $tried $name] || [flavour_twin $cell R] eq ""
          || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [get_property $cell ref_name]]
          || [regexp {^(clkbuf|clkload|delaybuf)} [get_property $cell name]]} {
        continue
      }
      set cell_slack [setup_slack $cell]
      if {$cell_slack > $best} {
        set best   $cell_slack
        set chosen $cell
      }
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    break
  }

  set name     [get_full_name $chosen]
  set original [get_property $chosen ref_name]
  dict set tried $name 1
  replace_cell $chosen [flavour_twin $chosen R]
  if {[get_property $endpoint slack_min] <= $slack || [setup_slack $chosen] < $route(setup_margin)} {
    swap_cell $chosen $original
  } else {
    dict set swapped $name [list $chosen $original]
    incr hold_swaps
  }
}
set hold_pins [llength [find_timing_paths -path_delay min -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max 0]]
puts "eco: $hold_swaps swaps for hold, $hold_pins endpoints left under 0"

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Sign-off holds clock slew to 60 ps at TT. Routed clock nets are mostly
# wire, so their slew at SS is only 10 to 25% above TT, and route(clock_slew)
# stands for the TT limit at the slow corner. A tree buffer over it moves to
# SLVT when that brings it under the bound without taking setup or hold
# slack below their margins anywhere, since a faster branch moves skew.
proc sink_slew {buffer} {
  set worst 0.0
  foreach pin [get_pins -of_objects $buffer -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
  }
  return $worst
}

# A level whose settings give no route(clock_slew) takes no clock swaps: the
# top's clock slew is met after its tree (run 17).
set hold_floor  [expr {min([worst_slack -min], $route(hold_margin))}]
set setup_floor [expr {min([worst_slack -max], $route(setup_margin))}]
set clock_buffers [expr {[info exists route(clock_slew)] ? [get_cells -quiet clkbuf*] : {}}]
foreach buffer $clock_buffers {
  set slew [sink_slew $buffer]
  set twin [flavour_twin $buffer SL]
  if {$slew <= $route(clock_slew) || $twin eq ""} {
    continue
  }
  set original [get_property $buffer ref_name]
  replace_cell $buffer $twin
  set after [sink_slew $buffer]
  if {$after <= $route(clock_slew) && [worst_slack -min] >= $hold_floor
      && [worst_slack -max] >= $setup_floor} {
    dict set swapped [get_full_name $buffer] [list $buffer $original]
  } else {
    swap_cell $buffer $original
  }
  puts [format "eco: %s %.1f ps at its sinks, %.1f ps as SLVT" [get_full_name $buffer] $slew $after]
}
set clock_swaps [expr {[dict size $swapped] - $setup_swaps - $slew_swaps - $hold_swaps}]
puts "eco: $setup_swaps swaps for setup, $slew_swaps for slew, $hold_swaps for hold, $clock_swaps for clock slew"

# ----------------------------------------------------------------------------
# Wire check
# ----------------------------------------------------------------------------

# Every routed net keeps exactly the wires it had
set changed {}
dict for {name shapes} [routed_nets] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] != $shapes} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco: wires changed on [llength $changed] nets: [lrange $changed 0 9]"
}

set_case_analysis 0 [get_ports $design(scan_enable)]
global_connect

save_database 6_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open [file join $result_dir eco_changes.txt] w]
dict for {name entry} $swapped {
  lassign $entry cell original
  puts $channel [format "%-64s %-24s %s" $name $original [get_property $cell ref_name]]
}
close $channel

load_routed_constraints eco.spef
report_setup eco_timing.txt
report_summary eco [list threshold_swaps [dict size $swapped]]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir eco_electrical.txt]
