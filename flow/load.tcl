# ----------------------------------------------------------------------------
# load.tcl : OpenROAD session set-up shared by every stage
# ----------------------------------------------------------------------------

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_SETTINGS)

set result_dir $::env(RESULT_DIR)
set top        $design(top)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Some kit Liberty files time an output pin against itself
suppress_message STA 1212

read_lef $tech(lef,tech)
foreach lef [concat $tech(lef,cells) $tech(lef,macros)] {
  read_lef $lef
}
foreach lib [concat $tech(lib,SS) $tech(lib,macros)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc load_database {name} {
  global result_dir
  read_db [file join $result_dir $name]
}

proc load_constraints {} {
  global tech top
  read_sdc $::env(SDC_FILE)
  source [file join $::env(TECH_DIR) rc.tcl]
  set_routing_layers -signal $tech(layer,min)-$tech(layer,max,$top) \
    -clock $tech(layer,clock_min)-$tech(layer,max,$top)
  set_dont_use $tech(dont_use)
}

proc save_database {name} {
  global result_dir
  write_db [file join $result_dir $name]
}

proc report_setup {file_name} {
  global result_dir
  set path [file join $result_dir $file_name]
  set wns [format %.1f [worst_slack -max]]
  set tns [format %.1f [total_negative_slack -max]]
  set channel [open $path w]
  puts $channel "setup wns $wns"
  puts $channel "setup tns $tns"
  close $channel
  puts "setup wns $wns tns $tns"
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > [file rootname $path].paths.txt
  report_tns > [file rootname $path].tns.txt
}

proc report_cells {file_name} {
  global result_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set cells 0
  set area  0.0
  set fixed 0.0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      set fixed [expr {$fixed + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind]} {
      incr flavour($kind)
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set channel [open [file join $result_dir $file_name] w]
  puts $channel [format "cells            %10d" $cells]
  puts $channel [format "cell_area_um2    %10.1f" $area]
  puts $channel [format "utilization_pct  %10.1f" [expr {100.0 * ($area + $fixed) / $core_area}]]
  foreach kind {L R SL} {
    puts $channel [format "%-16s %10.1f" ${kind}VT_pct [expr {100.0 * $flavour($kind) / max($cells, 1)}]]
  }
  close $channel
}
