# ----------------------------------------------------------------------------
# floorplan.tcl : core size, rows, macros and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_verilog [file join $result_dir synth.v]
link_design $top

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# The core is sized for the netlist after scan replacement, so each flop is
# counted at the area of its scan twin.
set block      [ord::get_db_block]
set db         [ord::get_db]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  foreach {plain scan} $tech(scan_twin) {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $scan] $name]]
      break
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite $tech(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
# The outline is frozen, so a netlist that outgrows it stops here instead of
# moving the lane's pins and the top's channels.
lassign $floorplan(core_size) core_width core_height
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $floorplan(max_utilization)} {
  error [format "floorplan: the netlist fills %.1f%% of the frozen core, more than %.1f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $floorplan(max_utilization)}]]
}

# The core stands back from the die edge by two rows, so that the outer
# rails keep their vias inside the die.
set margin [expr {2 * $row_height}]
initialize_floorplan -site $tech(site) \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech(tracks)

set channel [open [file join $result_dir floorplan.txt] w]
puts $channel [format "cell_area_um2    %10.1f" $cell_area]
puts $channel [format "macro_area_um2   %10.1f" $macro_area]
puts $channel [format "core_width_um    %10.3f" $core_width]
puts $channel [format "core_height_um   %10.3f" $core_height]
puts $channel [format "utilization_pct  %10.1f" [expr {100.0 * $utilization}]]
close $channel

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source $floorplan(script)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "floorplan: macro [$inst getName] was not placed"
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $tech(tap_distance) \
  -tapcell_master $tech(tap_cell) \
  -endcap_master $tech(tap_cell) \
  -halo_width_x $floorplan(halo) \
  -halo_width_y $floorplan(halo)

save_database 2_1_floorplan.odb
