# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed lane against floorplan and scan targets
# ----------------------------------------------------------------------------
# Usage: DATABASE=... TECH_DIR=... FLOW_SETTINGS=... openroad -exit scripts/check_floorplan.tcl

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_SETTINGS)
read_lef $tech(lef,tech)
foreach lef [concat $tech(lef,cells) $tech(lef,macros)] {
  read_lef $lef
}
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target(macros)          6
set target(utilization_min) 50.0
set target(utilization_max) 60.0
set target(aspect_max)      1.4
set target(halo_um)         $floorplan(halo)
set target(top_layer)       M6
set target(supply_layer)    M6
set target(chains)          4
set target(orientations)    {R0 MY}
set target(edges)           {
  {^(core_clk|core_rst_n|cmd_|evt_|cfg_)} top
  {^rel_}                                 bottom
  {^scan_}                                left
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set aspect      [expr {$core_width / $core_height}]
if {$core_width < $core_height || $aspect > $target(aspect_max)} {
  fail [format "core %.1f x %.1f um is not landscape with aspect <= %.2f" $core_width $core_height $target(aspect_max)]
} else {
  pass [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < $target(utilization_min) || $utilization > $target(utilization_max)} {
  fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $target(utilization_min) $target(utilization_max)]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $macros] != $target(macros)} {
  fail "[llength $macros] macros, expected $target(macros)"
} else {
  pass "$target(macros) macros"
}

set m4_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set centre_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set halo      [expr {round($target(halo_um) * $dbu)}]

foreach macro $macros {
  set name   [$macro getName]
  set orient [$macro getOrient]
  set box    [$macro getBBox]
  if {$orient ni $target(orientations)} {
    fail "$name orientation $orient is not one of $target(orientations)"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }

  # Signal pins, all on M4, must sit on the M4 tracks
  set off_track 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin    [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -exact -integer -sorted $m4_tracks $centre] < 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fail "$name has $off_track signal pins off the M4 tracks"
  }

  # Rise side in the west half, fall side in the east half
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {rise} $name] && $middle > $centre_x} {
    fail "$name of the rise side lies in the east half"
  }
  if {[regexp {fall} $name] && $middle < $centre_x} {
    fail "$name of the fall side lies in the west half"
  }
}
pass "macro orientation, core, track and half checks done"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo + 1 && [$box xMin] < [$keepout xMax] + $halo - 1 &&
        [$box yMax] > [$keepout yMin] - $halo + 1 && [$box yMin] < [$keepout yMax] + $halo - 1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $target(halo_um) um of a macro"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
  set die  [[ord::get_db_block] getDieArea]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge} $target(edges) {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    fail "port $name has no edge in the targets"
    continue
  }
  set edge [edge_of $bterm]
  if {$edge ne $expected} {
    incr misplaced
    fail "port $name is on $edge, expected $expected"
  }
}
if {$misplaced == 0} {
  pass "every signal port on its edge"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$tech(layer,max,$design(top)) ne $target(top_layer)} {
  fail "flow routes signals up to $tech(layer,max,$design(top)), expected $target(top_layer)"
} else {
  pass "signal routing up to $target(top_layer)"
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $target(supply_layer)]} {
    fail "$net_name pins on {$layers}, expected $target(supply_layer)"
  } else {
    pass "$net_name pins on $target(supply_layer)"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a chain from its scan input through each flop's SI and QN, and
# through buffers and inverters that repair may have put between them.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && [llength [$master getMTerms]] <= 4} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[$master findMTerm CLK] ne "NULL" && ![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops have no scan twin in place"
}

set chained 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
    continue
  }
  set length 0
  set net    [$input getNet]
  while {1} {
    set flop [next_flop $net]
    if {$flop eq ""} break
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} break
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    fail "chain $chain stops after $length flops before scan_out\[$chain\]"
  } else {
    pass "chain $chain holds $length flops"
  }
  incr chained $length
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
} else {
  pass "chains hold all $scan_flops scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
