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
# beside a moved driver). A net routed again from its guide gets its pins'
# access anew, so the nets of that pin's cell lose their wires and the
# router runs again, up to max_attempts times. The error that the router
# raises holds only the message's number, so the pin is read from its log,
# where bus brackets keep the database's escapes. Returns the number of
# router runs; touched_name names the caller's dict of nets routed again.
proc route_round {violations max_attempts router_options touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set attempts 0
  while 1 {
    incr attempts
    file delete $violations
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violations {*}$router_options -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return $attempts
    }
    if {$attempts >= $max_attempts || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
      error "fix: detailed route stopped: $message"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "fix: DRT-1231 names $pin_name, whose cell $inst_name is not in the block"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
        dict set touched [$net getName] $net
      }
    }
    puts "fix: DRT-1231 on $pin_name, [llength $nets] nets of $inst_name routed again"
    global_route -start_incremental -congestion_iterations 5 -allow_congestion
    strip_wires $nets
    global_route -end_incremental -congestion_iterations 5 -allow_congestion
  }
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
