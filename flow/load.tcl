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

# Stages from the clock tree on time the slow and the fast corner together
# (CORNERS="slow fast"). Earlier stages read the slow corner alone.
set corners     [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_libs {slow SS fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $tech(lib,[dict get $corner_libs $corner]) $tech(lib,macros)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $tech(lib,[dict get $corner_libs $corners]) $tech(lib,macros)] {
    read_liberty $lib
  }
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

proc cell_figures {} {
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
  set figures [list \
    cells           $cells \
    cell_area_um2   [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * ($area + $fixed) / $core_area}]]]
  foreach kind {L R SL} {
    lappend figures ${kind}VT_pct [format %.1f [expr {100.0 * $flavour($kind) / max($cells, 1)}]]
  }
  return $figures
}

proc write_figures {file_name figures} {
  global result_dir
  set channel [open [file join $result_dir $file_name] w]
  foreach {name value} $figures {
    puts $channel [format "%-20s %10s" $name $value]
  }
  close $channel
}

proc report_cells {file_name} {
  write_figures $file_name [cell_figures]
}

# Writes a stage's figures: setup and hold slack at each corner, then the
# cells, then whatever the stage adds as name and value pairs.
proc report_summary {stage {figures {}}} {
  global corners
  set timing {}
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    lappend timing \
      setup_wns_ps_$corner [format %.1f [worst_slack -max {*}$scene]] \
      setup_tns_ps_$corner [format %.1f [total_negative_slack -max {*}$scene]] \
      hold_wns_ps_$corner  [format %.1f [worst_slack -min {*}$scene]] \
      hold_tns_ps_$corner  [format %.1f [total_negative_slack -min {*}$scene]]
  }
  set all [concat $timing [cell_figures] $figures]
  write_figures ${stage}_summary.txt $all
  puts "$stage: $all"
}

# Reads the constraints once the tree is built. The SDC measures the
# registers' mean clock arrival as it is read, so it is read again once
# parasitics are known, and they are estimated again for the loads it sets.
proc load_tree_constraints {parasitics} {
  set ::clock_tree_built 1
  load_constraints
  estimate_parasitics $parasitics
  read_sdc $::env(SDC_FILE)
  estimate_parasitics $parasitics
}

# Reads the constraints of a routed block with extracted parasitics, in the
# order of load_tree_constraints. The kit has one set of extraction rules,
# so every corner reads the same parasitics.
proc load_routed_constraints {spef_name} {
  global corners result_dir
  set ::clock_tree_built 1
  load_constraints

  set rules [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
  set spef  [file join $result_dir $spef_name]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  foreach pass {measure time} {
    if {[llength $corners] > 1} {
      foreach corner $corners {
        read_spef -corner $corner $spef
      }
    } else {
      read_spef $spef
    }
    if {$pass eq "measure"} {
      read_sdc $::env(SDC_FILE)
    }
  }
}

# The kit's delay cells fall under the *xp* pattern of the cells kept out of
# synthesis and repair. Hold repair may use them, since one gives the delay
# of three or four of the smallest buffers allowed otherwise.
proc repair_hold {margin} {
  global tech
  unset_dont_use $tech(hold_cells)
  repair_timing -hold -hold_margin $margin
  set_dont_use $tech(hold_cells)
}

# Routing moved the clock skew between neighbouring flops of a chain by up
# to 20 ps at FF (run 14: three scan hops with no cell between their flops
# went from +10.0 ps of hold at global route to -10.2 ps routed), and such a
# hop has no data cell that a later threshold swap could slow. Each scan
# input left under the margin gets a delay cell in front of it while the
# placement is still open. Shift runs at a tenth of the function clock, and
# function holds scan_en low, so the cell costs no setup. Call it with
# scan_en free.
proc pad_scan_hops {margin cell} {
  global tech
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend pins $pin
    }
  }
  unset_dont_use $tech(hold_cells)
  set master [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} {
    error "pad_scan_hops: no library cell $cell"
  }
  set count 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_pad$count -net_name scan_pad_net$count
    incr count
  }
  set_dont_use $tech(hold_cells)
  puts "pad_scan_hops: $count scan inputs under $margin ps of hold padded with $cell"
  return $count
}

# Insertion delay and skew of each clock, one corner at a time
proc report_clock_tree {file_name} {
  global corners result_dir
  set path [file join $result_dir $file_name]
  file delete $path
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    set channel [open $path a]
    puts $channel "corner $corner\n"
    close $channel
    report_clock_latency {*}$scene -digits 1 >> $path
    report_clock_skew -setup {*}$scene -digits 1 >> $path
    report_clock_skew -hold {*}$scene -digits 1 >> $path
  }
}
