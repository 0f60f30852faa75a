# ----------------------------------------------------------------------------
# floorplan_fault.tcl : placed lane with deliberate floorplan faults
# ----------------------------------------------------------------------------
# Usage: DATABASE=... FAULTY=... openroad -exit tests/cases/floorplan_fault.tcl
# Writes a copy of a good database with one fault of each kind that
# scripts/check_floorplan.tcl must report.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# macro turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}

# release pin moved to the north edge
set bterm [$block findBTerm "rel_valid"]
set die   [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set layer  [$box getTechLayer]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer [$die xMin] [expr {[$die yMax] - $height}] \
    [expr {[$die xMin] + $width}] [$die yMax]
  $moved setPlacementStatus PLACED
}

# scan chain broken in the middle
set broken 0
foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  foreach iterm [[$input getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "QN"} {
      $input disconnect
      set broken 1
      break
    }
  }
  if {$broken} break
}

write_db $::env(FAULTY)
