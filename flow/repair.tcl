# ----------------------------------------------------------------------------
# repair.tcl : slew list and routing of the closure rounds
# ----------------------------------------------------------------------------

# {pin slew} of each pin over its slew limit at any corner
proc slew_misses {file_name} {
  global result_dir
  set path [file join $result_dir $file_name]
  report_check_types -max_slew -violators -digits 2 > $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set misses [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      if {![dict exists $misses $pin] || $slew > [dict get $misses $pin]} {
        dict set misses $pin $slew
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "fix: unread line in the slew report: $line"
    }
  }
  return $misses
}

proc strip_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed routing after a round's changes. The router on a routed database
# can stop with DRT-1231 on a pin whose net kept its wires (run 26: an
# untouched flop's scan enable beside a new buffer; run 31's lane: a flop
# far from the round's changes). A net routed again from its guide gets its
# pins' access anew, so the round runs again from its input with the nets of
# that pin's cell stripped as well. A second router run in the same session
# after the error took up every net of the lane (18,545 markers in its first
# pass), so the round stops instead: the pin's cell is added to access_file,
# and the make recipe runs the round again, which reads the file through
# access_nets. The error that the router raises holds only the message's
# number, so the pin is read from its log, where bus brackets keep the
# database's escapes.
proc route_round {violations access_file router_options} {
  set block [ord::get_db_block]
  file delete $violations
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $violations {*}$router_options -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    error "fix: detailed route stopped: $message"
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {[$block findInst $inst_name] eq "NULL"} {
    error "fix: DRT-1231 names $pin_name, whose cell $inst_name is not in the block"
  }
  if {$inst_name in [access_cell_names $access_file]} {
    error "fix: DRT-1231 on $pin_name, whose cell's nets were already routed again"
  }
  set channel [open $access_file a]
  puts $channel $inst_name
  close $channel
  error "fix: DRT-1231 on $pin_name; ACCESS RETRY: $inst_name added to $access_file for the next run"
}

# Cell names that earlier runs of a round listed in access_file, one a line
proc access_cell_names {access_file} {
  if {![file exists $access_file]} {
    return {}
  }
  set channel [open $access_file r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lmap name $names {expr {$name eq "" ? [continue] : $name}}]
}

# The signal nets of the cells in access_file, whose wires the round strips
proc access_nets {access_file} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [access_cell_names $access_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "fix: $access_file names $name, which is not in the block"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Locks every placed cell and returns them. A legalising pass with all of
# them locked builds the legaliser's grid and moves nothing.
proc lock_placed_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
