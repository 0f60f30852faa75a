# ----------------------------------------------------------------------------
# image.tcl : instance boxes by unit for the layout picture
# ----------------------------------------------------------------------------
# Sourced by a stage; writes RESULT_DIR/IMAGE_NAME.boxes for flow/image.py.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc micron {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set channel [open [file join $result_dir $image_name.boxes] w]
puts $channel "die 0 0 [micron [$die dx]] [micron [$die dy]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set group [lindex [split [$inst getName] /] 0]
    if {$group eq [$inst getName]} {
      set group top
    }
  }
  set box [$inst getBBox]
  puts $channel "$group [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"
}
close $channel
