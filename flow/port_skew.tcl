# ----------------------------------------------------------------------------
# port_skew.tcl : clock skew of the port registers, measured and mended
# ----------------------------------------------------------------------------

# The sign-off holds the registers on port paths within 5% of the period of
# their clock's mean arrival at every corner. The mean and the arrivals are
# taken as the SDC takes them (::clock_arrival, from the sign-off's sdc.tcl,
# which the SDC sources): each register's active edge midway between early
# and late, clock gates and macros left out.

# {instance name: database name} of the registers that an input port
# reaches or that reach an output port, clock ports left out, found by the
# timed paths from and to the ports
proc port_register_names {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach {side ports} [list -from $inputs -to [all_outputs]] {
    foreach path_end [find_timing_paths $side $ports -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path_end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
      if {[get_pins -quiet $pin] eq ""} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set names [get_full_name $cell] [[sta::sta_to_db_inst $cell] getName]
    }
  }
  return $names
}

# {clock {pin_name {corner offset_ps}}} for each port register, its arrival
# less its clock's mean at each corner
proc port_register_offsets {names} {
  set offsets [dict create]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set pin_name  [sta::get_full_name $pin]
      set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
      if {![dict exists $names $inst_name]} {
        continue
      }
      dict for {corner seconds} $corners {
        dict set offsets $name $pin_name $corner \
          [expr {($seconds - [dict get $means $corner]) * 1e12}]
      }
    }
  }
  return $offsets
}

# {ratio pin_name offset_ps corner} of the port register farthest from its
# clock's mean, as a share of that clock's limit; the clock pins in skip
# are left out
proc port_skew_worst {names share {skip {}}} {
  set worst [list 0.0 "" 0.0 ""]
  dict for {clock pins} [port_register_offsets $names] {
    set limit [expr {$share * [get_property [get_clocks $clock] period]}]
    dict for {pin_name corners} $pins {
      if {$pin_name in $skip} {
        continue
      }
      dict for {corner offset} $corners {
        set ratio [expr {abs($offset) / $limit}]
        if {$ratio > [lindex $worst 0]} {
          set worst [list $ratio $pin_name $offset $corner]
        }
      }
    }
  }
  return $worst
}

# The clock tree's cell that drives a register's clock pin
proc clock_driver {pin_name} {
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# Moves the driver of the farthest port register to a faster flavour when
# it is late and to a slower one when it is early, and keeps the change
# when the farthest register of every clock, at every corner, comes nearer
# its mean and setup and hold keep their floors. The flavours share one
# layout, so no wire changes. Returns the swaps as {instance original}.
proc mend_port_skew {names share target steps setup_floor hold_floor} {
  set swaps {}
  set tried [dict create]
  for {set step 0} {$step < $steps} {incr step} {
    lassign [port_skew_worst $names $share] ratio pin_name offset corner
    puts [format "port skew: %s %+.1f ps at %s, %.2f of the limit" $pin_name $offset $corner $ratio]
    if {$ratio <= $target} {
      break
    }
    set driver [clock_driver $pin_name]
    if {$driver eq "" || [dict exists $tried [get_full_name $driver]]} {
      puts "port skew: no driver of $pin_name left to change"
      break
    }
    dict set tried [get_full_name $driver] 1
    set original [get_property $driver ref_name]
    set flavour  [expr {$offset > 0 ? "SL" : "R"}]
    if {![regsub {_ASAP7_75t_(L|R|SL)$} $original _ASAP7_75t_$flavour twin] || $twin eq $original} {
      puts "port skew: $original has no $flavour twin"
      break
    }
    replace_cell $driver [lindex [get_lib_cells */$twin] 0]
    set after [lindex [port_skew_worst $names $share] 0]
    if {$after < $ratio && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
      lappend swaps [list [get_full_name $driver] $original]
      puts [format "port skew: %s %s to %s, worst %.2f to %.2f of the limit" \
        [get_full_name $driver] $original $twin $ratio $after]
    } else {
      replace_cell $driver [lindex [get_lib_cells */$original] 0]
      puts [format "port skew: %s to %s undone (worst %.2f)" [get_full_name $driver] $twin $after]
    }
  }
  return $swaps
}

# Pin slew at the slow corner, in ps
proc pin_slew_ps {pin} {
  set slew [get_property $pin slew_max]
  return [expr {$slew eq "" ? 0.0 : $slew}]
}

# Clock arrival of a pin's rising edge at each corner, in ps, as the SDC's
# ::clock_arrival takes it (midway between early and late)
proc rise_arrival_ps {pin clock_name} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock_name]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found $clock_name] {expr {$seconds * 1e12}}]
}

# {setup hold} in ps: the worst setup slack at the data inputs of the cell
# of clock pin `pin` and the worst hold slack through its outputs
proc register_slacks {pin} {
  set setup 1e9
  set hold  1e9
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      continue
    }
    set direction [get_property $other direction]
    set property  [expr {$direction eq "input" ? "slack_max" : "slack_min"}]
    set slack [get_property $other $property]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$direction eq "input"} {
      set setup [expr {min($setup, $slack)}]
    } elseif {$direction eq "output"} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  return [list $setup $hold]
}

# Moves the clock pin of the farthest port register, when it is late, onto
# a net higher up its own branch of the tree: the input net of the buffer
# that drives it, or of that buffer's driver, up to `levels` buffers up. On
# the new net the register is taken to arrive with the input pin of the
# buffer that it bypasses, which the extraction times; the first level that
# brings it within `target` of the limit at every corner is taken, or else
# the level that brings it nearest. A net whose driver lies farther than
# `reach` from the register is not taken, so that the new branch stays a
# leaf's length. A level is taken only while the register keeps setup_floor
# of setup at its inputs and hold_floor of hold past its outputs, each less
# the earlier arrival, as the extraction times them before the move: a
# register clocked earlier loses that time on the paths into it (run 31:
# the moves of u_cmd_router/held_lane[*] cost 15 ps of routed setup on
# cmd_data paths that had 5 ps). The clock pins in skip are passed over.
# Returns {moved NET NET} with the two nets that change, {held PIN} when no
# level brings the farthest register nearer within the floors, or nothing
# when it lies within the target or is early.
proc reparent_late_register {names share target levels reach setup_floor hold_floor {skip {}}} {
  lassign [port_skew_worst $names $share $skip] ratio pin_name offset corner
  if {$ratio <= $target || $offset <= 0} {
    return {}
  }
  set pin  [get_pins $pin_name]
  set home [get_nets -of_objects $pin]
  set clock_name ""
  dict for {clock pins} [port_register_offsets $names] {
    if {[dict exists $pins $pin_name]} {
      set clock_name $clock
      set offsets [dict get $pins $pin_name]
    }
  }
  set limit [expr {$share * [get_property [get_clocks $clock_name] period]}]
  set here  [rise_arrival_ps $pin $clock_name]

  set best ""
  set best_ratio $ratio
  set net $home
  for {set level 1} {$level <= $levels} {incr level} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set net   [get_nets -of_objects $input]
    set there [rise_arrival_ps $input $clock_name]
    # The new branch runs from the net's driver to the register
    set source [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$source eq ""} {
      break
    }
    lassign [[[sta::sta_to_db_pin $source] getInst] getLocation] x0 y0
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x1 y1
    set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance > $reach} {
      puts [format "port skew: %s is %.1f um from the driver of %s, beyond %.1f um" $pin_name \
        $distance [get_full_name $net] $reach]
      break
    }
    set worst 0.0
    set shift 0.0
    dict for {at value} $offsets {
      set earlier [expr {[dict get $here $at] - [dict get $there $at]}]
      set shift [expr {max($shift, $earlier)}]
      set moved [expr {$value - $earlier}]
      set worst [expr {max($worst, abs($moved) / $limit)}]
    }
    lassign [register_slacks $pin] setup hold
    set setup [expr {$setup - $shift}]
    set hold  [expr {$hold - $shift}]
    puts [format "port skew: %s on %s (%d up) would be %.2f of the limit, setup %.1f ps, hold %.1f ps" \
      $pin_name [get_full_name $net] $level $worst $setup $hold]
    if {$setup < $setup_floor || $hold < $hold_floor} {
      break
    }
    if {$worst < $best_ratio} {
      set best $net
      set best_ratio $worst
    }
    if {$worst <= $target} {
      break
    }
  }
  if {$best eq ""} {
    puts "port skew: $pin_name stays"
    return [list held $pin_name]
  }
  disconnect_pin $home $pin
  connect_pin $best $pin
  puts [format "port skew: %s moved from %s to %s, %.2f to about %.2f of the limit" $pin_name \
    [get_full_name $home] [get_full_name $best] $ratio $best_ratio]
  return [list moved [get_full_name $home] [get_full_name $best]]
}
