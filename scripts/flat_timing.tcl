# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top with every lane
# ----------------------------------------------------------------------------

# Loaded drivers without parasitics that are still accepted. A net whose
# pins touch with no wire between them has nothing to extract.
set unannotated_limit 10

set session [expr {[info exists ::env(CORNER)] && [info exists ::env(MODE)] ?
  "$::env(CORNER) $::env(MODE)" : "no corner or mode"}]

proc fail {message} {
  global session
  puts "FLAT TIMING FAIL ($session): $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "missing input '$path'"
  }
}

# Runs a step with its report captured, echoes it and stops on any warning
# or error.
proc step {name script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$text ne ""} {
    puts -nonewline $text
  }
  if {$code != 0} {
    fail "$name stopped: $result"
  }
  set refused {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend refused $line
    }
  }
  if {[llength $refused] > 0} {
    fail "$name gave [llength $refused] warnings, first: [lindex $refused 0]"
  }
  puts "$name done at [expr {[clock seconds] - $::start}] s"
  return $result
}

proc design_name {spef} {
  set channel [open $spef r]
  set name ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> name]} {
      break
    }
  }
  close $channel
  return $name
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CORNER MODE TECH_DIR TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC_FILE REPORT THREADS} {
  if {![info exists ::env($name)]} {
    fail "setting $name is missing"
  }
}

set start   [clock seconds]
set corner  $::env(CORNER)
set mode    $::env(MODE)
set session "$corner $mode"
if {$corner ni {slow fast} || $mode ni {func shift}} {
  fail "unknown corner or mode"
}

set tech_file    [file join $::env(TECH_DIR) tech.tcl]
set top_netlist  $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef     $::env(TOP_SPEF)
set lane_spef    $::env(LANE_SPEF)
set sdc_file     $::env(SDC_FILE)
set report_file  $::env(REPORT)

foreach path [list $tech_file $top_netlist $lane_netlist $top_spef $lane_spef $sdc_file] {
  require_file $path
}
source $tech_file

set libraries [concat $tech(lib,[dict get {slow SS fast FF} $corner]) $tech(lib,macros)]
foreach path $libraries {
  require_file $path
}

foreach {spef expected} [list $top_spef sts_top $lane_spef sts_lane] {
  set found [design_name $spef]
  if {$found ne $expected} {
    fail "$spef is a SPEF of '$found', not of $expected"
  }
}

sta::set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's Liberty files time some output pins against themselves
suppress_msg 1212

step liberty {
  foreach path $libraries {
    read_liberty $path
  }
}

step netlist {
  read_verilog $lane_netlist
  read_verilog $top_netlist
}

# The kit's tap, fill and decap cells have no Liberty view and stay black
# boxes without pins, so their warnings are the only ones taken here.
sta::redirect_string_begin
set code [catch {link_design sts_top} result]
set text [sta::redirect_string_end]
if {$code != 0} {
  fail "link_design stopped: $result"
}
foreach line [split $text "\n"] {
  if {[regexp {^(Warning|Error)} $line] &&
      ![regexp {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_\S+ not found} $line]} {
    fail "link_design: $line"
  }
}

set lanes {}
foreach cell [get_cells -quiet u_lane*] {
  if {[get_property $cell ref_name] eq "sts_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
set lanes [lsort -dictionary $lanes]
if {$lanes ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  fail "lane instances are '$lanes', not u_lane0 to u_lane7"
}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    fail "$lane has no cells, so the lane netlist was not linked into it"
  }
}

set cells [llength [get_cells -hierarchical -quiet *]]
puts "linked sts_top with [llength $lanes] lanes, $cells instances"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

step spef {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures the registers' mean clock arrival as it is read, which
# needs the parasitics and propagated clocks.
set ::clock_tree_built 1
step sdc {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan inputs in function mode
# ----------------------------------------------------------------------------

# Function mode holds scan_en at 0 by case analysis. The kit's scan flops
# check SI against the clock with no condition on SE, so without this step a
# scan hop (a lane's last flop into the next lane's first, scan_in into a
# lane) is timed in function mode as if SI could capture, which it cannot
# while SE is 0. Each SI pin whose flop has SE at a constant 0 under the
# mode's constants is taken off function timing by a false path, and that
# constant is the proof: a scan flop whose SE is not held at 0 fails the
# check. The shift sessions time every SI pin.
if {$mode eq "func"} {
  set si_pins {}
  set free    {}
  foreach pin [get_pins -hierarchical -quiet */SI] {
    set name [get_full_name $pin]
    set enable [get_pins -quiet [string range $name 0 end-2]SE]
    if {$enable eq ""} {
      fail "scan input $name has no SE pin beside it"
    }
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
      lappend si_pins $pin
    } else {
      lappend free $name
    }
  }
  if {[llength $free] > 0} {
    fail "[llength $free] scan flops whose SE is not held at 0 in function mode, first [lindex $free 0]"
  }
  if {[llength $si_pins] == 0} {
    fail "no scan input found"
  }
  set_false_path -to $si_pins
  set scan_note "function mode: [llength $si_pins] scan inputs with SE held at 0 taken off timing"
  puts $scan_note
} else {
  set scan_note "shift mode: every scan input timed"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  fail "unparsed report_parasitic_annotation"
}

# Only a driver with a load counts, since a pin or port without one has no
# wire to extract (the lanes' dummy clock loads, unused command bits).
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unparsed driver '$name' in report_parasitic_annotation"
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  if {$loads > 0} {
    lappend missing $name
  }
}
puts "parasitics: [expr {$unannotated + $partial}] drivers reported, [llength $missing] of them with loads"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    fail "no constrained $check path (worst slack '$wns')"
  }
  dict set figures $check wns [format %.1f $wns]
  dict set figures $check tns [format %.1f $tns]
}

set channel [open $report_file w]
puts $channel "flat timing of sts_top, corner $corner, mode $mode"
puts $channel "top     $top_netlist $top_spef"
puts $channel "lane    $lane_netlist $lane_spef"
puts $channel "sdc     $sdc_file"
puts $channel $scan_note
puts $channel ""
foreach check {setup hold} {
  puts $channel [format "%-6s wns %10s ps  tns %12s ps" $check \
    [dict get $figures $check wns] [dict get $figures $check tns]]
}
puts $channel ""
puts $channel "drivers with loads and without full parasitics: [llength $missing]"
foreach name $missing {
  puts $channel "  $name"
}
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_file

set seconds [expr {[clock seconds] - $start}]
puts [format "flat timing %-5s %-5s setup wns %8s tns %10s  hold wns %8s tns %10s  unannotated %d  %d s" \
  $corner $mode [dict get $figures setup wns] [dict get $figures setup tns] \
  [dict get $figures hold wns] [dict get $figures hold tns] [llength $missing] $seconds]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {[llength $missing] > $unannotated_limit} {
  lappend faults "[llength $missing] loaded drivers without full parasitics, limit $unannotated_limit"
}
foreach check {setup hold} {
  if {[dict get $figures $check wns] < 0} {
    lappend faults "$check wns [dict get $figures $check wns] ps"
  }
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "FLAT TIMING PASS ($session)"
