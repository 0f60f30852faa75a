# ----------------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_replace: scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Scan input tie
# ----------------------------------------------------------------------------

# Every scan input is held low by one tie cell until the chains are stitched
# after global placement, which removes the tie again.
lassign $tech(tie_low) tie_master tie_pin
set tie      [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie]
set tie_net  [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_pin] connect $tie_net

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# OpenROAD's scan_replace stops on this kit, and swapMaster refuses a master
# with other pins, so each flop is rebuilt under its own name.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin   ""
  foreach {plain scan} $tech(scan_twin) {
    if {[string match ${plain}_* $master]} {
      set twin [string map [list $plain $scan] $master]
      break
    }
  }
  if {$twin eq ""} {
    continue
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr replaced
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left] > 0} {
  error "scan_replace: [llength $left] registers without a scan twin: [lrange $left 0 9]"
}

puts "scan_replace: $replaced flops replaced"
set channel [open [file join $result_dir scan.txt] w]
puts $channel "scan_flops $replaced"
close $channel

save_database 2_2_scan.odb
