# ----------------------------------------------------------------------------
# power_sources.tcl : bump feed points of the top for signoff
# ----------------------------------------------------------------------------
# Usage: TOP_ODB=build/sts_top/2_floorplan.odb openroad -exit scripts/power_sources.tcl

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach {net first} {VDD 25.0 VSS 50.0} {
  set points {}
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      incr straps
      set x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      for {set y $first} {$y + 8.0 <= $height} {set y [expr {$y + 50.0}]} {
        foreach dy {-6.0 0.0 6.0} {
          set py [expr {$y + $dy}]
          if {$py >= $y0 && $py <= $y1} { lappend points [format {["M9", %.3f, %.3f]} $x $py] }
        }
      }
    }
  }
  if {$net eq "VDD"} {
    puts "\[power\]"
  }
  puts "sources.$net = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
  puts stderr "$net: [llength $points] points on $straps M9 straps"
}
