# ----------------------------------------------------------------------------
# sts_top_scan.tcl : stitch the top's scan flops by clock domain
# ----------------------------------------------------------------------------
# Sourced by the placement stage after global placement.

set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Input port that drives a net, through buffers, inverters and clock gates
proc driving_port {net} {
  set start [$net getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: net $start has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "scan: net $start comes from [$inst getName]"
    }
  }
  error "scan: net $start is too deep"
}

# Instance pin that drives a net, through buffers and inverters
proc driving_pin {net} {
  set start [$net getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: net $start has no instance driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[regexp {^(BUF|INV|HB)} $master] && [llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  error "scan: net $start is too deep"
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set domain_chains {core_clk {0 1 2 3} feed_clk {4 5 6} ring_clk {7}}
foreach {clock chains} $domain_chains {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: [$inst getName] has an open clock"
  }
  set clock [driving_port $clock_net]
  if {![info exists flops($clock)]} {
    error "scan: [$inst getName] is clocked by $clock, which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each domain is cut into horizontal bands, one a chain from north to south,
# and each band is taken east along its lower half and back west along its
# upper half.
set report [open [file join $result_dir scan_chains.txt] w]
puts $report [format "%-6s %-9s %6s  %-44s %s" chain domain flops first last]

foreach {clock chains} $domain_chains {
  set sorted  [lsort -integer -decreasing -index 2 $flops($clock)]
  set band    [expr {int(ceil(double([llength $sorted]) / [llength $chains]))}]
  if {$band == 0} {
    error "scan: no flops on $clock"
  }

  set index 0
  foreach chain $chains {
    set group   [lrange $sorted [expr {$index * $band}] [expr {($index + 1) * $band - 1}]]
    set half    [expr {[llength $group] / 2}]
    set outward [lsort -integer -index 1 [lrange $group $half end]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set order   {}
    foreach member [concat $outward $inward] {
      lappend order [lindex $member 0]
    }
    incr index

    # The loop is cut so that the chain ends at the flop nearest its
    # scan_out port, because in function that flop drives the port within
    # the port budget. The long hop then falls on the chain's input, which
    # only shift times.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "scan: no port scan_out\[$chain\]"
    }
    set port      [$scan_out getBBox]
    set port_x    [expr {([$port xMin] + [$port xMax]) / 2}]
    set port_y    [expr {([$port yMin] + [$port yMax]) / 2}]
    set nearest   0
    set best      -1
    set position  0
    foreach inst $order {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || $distance < $best} {
        set best    $distance
        set nearest $position
      }
      incr position
    }
    set order [concat [lrange $order [expr {$nearest + 1}] end] [lrange $order 0 $nearest]]

    # A chain never ends on a synchronizer's first stage, which would put the
    # scan output behind a crossing.
    set last [lindex $order end]
    if {[regexp $place(scan_not_last) [$last getName]]} {
      for {set position [expr {[llength $order] - 2}]} {$position >= 0} {incr position -1} {
        set candidate [lindex $order $position]
        if {![regexp $place(scan_not_last) [$candidate getName]]} {
          set order [concat [lreplace $order $position $position] [list $candidate]]
          break
        }
      }
    }

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

    # Chains 0 to 3 already run from scan_in through every lane to scan_out,
    # as the RTL connects them. The top's flops go after the last lane,
    # between u_lane7 and the scan_out port, behind any buffers that
    # placement put on that net, so that every lane pin keeps the RTL's
    # connection and only the scan_out ports, which the sign-off
    # configuration lists as inserted, change their drivers.
    if {$chain < 4} {
      set previous [$scan_out getNet]
      if {$previous eq "NULL" || [driving_pin $previous] ne "u_lane7/scan_out\[$chain\]"} {
        error "scan: scan_out\[$chain\] is not driven by u_lane7"
      }
      $scan_out disconnect

      # A net keeps the port's name after the port leaves it, and the
      # written netlist would then join it to the port again.
      if {[$previous getName] eq [$scan_out getName]} {
        $previous rename "[$scan_out getName]_lane"
      }
    } else {
      set previous [port_net "scan_in\[$chain\]"]
      set tied     [$scan_out getNet]
      $scan_out disconnect
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach pin [$tied getITerms] {
          if {![$pin isOutputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach pin [$tied getITerms] {
            odb::dbInst_destroy [$pin getInst]
          }
          odb::dbNet_destroy $tied
        }
      }
    }

    foreach inst $order {
      set iterm [$inst findITerm SI]
      $iterm disconnect
      $iterm connect $previous
      set previous [output_net $inst]
    }
    $scan_out connect $previous

    puts $report [format "%-6s %-9s %6d  %-44s %s" $chain $clock [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

# ----------------------------------------------------------------------------
# Scan input tie
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_tie]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan: scan inputs left on the tie"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}
