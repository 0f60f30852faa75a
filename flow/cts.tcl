# ----------------------------------------------------------------------------
# cts.tcl : clock tree and timing repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 3_place.odb
load_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the memories on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: memory [$inst getName] has no clock connection"
  }
  lappend memory_clocks $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Leaves are the nets that reach register clock pins from the clock port
# through buffers alone, so that no clock gate lies on a memory's clock.
set clock_port [$block findBTerm $design(clock)]
set pending    [list [$clock_port getNet]]
set leaves     {}
while {[llength $pending] > 0} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
  }
}
if {[llength $leaves] == 0} {
  error "cts: no register tree leaves under $design(clock)"
}

foreach iterm $memory_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "cts: no location for [[$iterm getInst] getName]/clk"
  }
  set best     ""
  set distance Inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$length < $distance} {
      set best     $net
      set distance $length
    }
  }
  $iterm connect $best
  puts [format "cts: [[$iterm getInst] getName]/clk on %s, %.1f um from its driver" \
    [$best getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Long clock nets
# ----------------------------------------------------------------------------

load_tree_constraints -placement
repair_clock_nets -max_wire_length $cts(max_wire)

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Sign-off holds clock slew to 60 ps at TT, which the tree builder does not
# see. A tree buffer whose sinks see more than cts(max_slew) at the slow
# corner takes the next stronger buffer.
set stronger [dict create {*}$cts(stronger_buffers)]
set resized  0
foreach buffer [get_cells -quiet clkbuf*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set worst  0.0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  set master [get_property $buffer ref_name]
  while {$worst > $cts(max_slew) && [dict exists $stronger $master]} {
    set master [dict get $stronger $master]
    replace_cell $buffer $master
    estimate_parasitics -placement
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    incr resized
  }
  if {$worst > $cts(max_slew)} {
    puts [format "cts: %s still gives %.1f ps at its sinks" [get_full_name $buffer] $worst]
  }
}
puts "cts: $resized tree buffers resized for clock slew"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repair runs with the scan enable free, so that the shift paths between
# neighbouring flops get their hold delay too.
unset_case_analysis [get_ports $design(scan_enable)]
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_hold $cts(hold_margin)

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_tree_constraints -placement
report_setup cts_timing.txt
report_summary cts
report_clock_tree cts_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir cts_electrical.txt]

save_database 4_cts.odb
