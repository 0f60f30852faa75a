# ----------------------------------------------------------------------------
# sts_top_place.tcl : top cell placement around the lane views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 2_floorplan.odb
read_liberty $::env(LANE_LIB)
load_constraints

# Synthesis buffers are removed, so that repair buffers with placement in view
remove_buffers

# ----------------------------------------------------------------------------
# Supply stack columns
# ----------------------------------------------------------------------------

# Down each north-south channel the M7 pair drops a via stack onto every rail,
# whose M2 to M4 pads block M3 along the pair's width at every row. A signal
# that reaches a pin under that column on M3 meets a pad at the next rail: in
# run 26 the scan-enable branch of u_feed_rank1's skid registers, with pins at
# x = 602.2 to 606.6 um, ended its route with 3 M3 spacing markers against
# the VSS stacks at x = 606.3 um. Beside the lanes, where the column runs
# along the channel with the signals, cells are kept clear of it by one site
# on each side, by placement blockages that join after global placement
# (below). In the east-west channels the column crosses the signals'
# direction and is left open.

# Via stack columns of the M7 pairs in the north-south channels, beside each
# lane row, as {x_low y_low x_high y_high} in dbu: the x extent of the pair's
# M7 straps as built (pdngen snaps them from their nominal place), widened by
# one site on each side.
proc supply_columns {} {
  set block [ord::get_db_block]
  set site  [ord::microns_to_dbu 0.054]
  set lanes {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend lanes [lane_box $lane]
  }
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set over_lane 0
        foreach lane $lanes {
          if {[$box xMax] > [lindex $lane 0] && [$box xMin] < [lindex $lane 2]} {
            set over_lane 1
          }
        }
        if {!$over_lane} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  if {[llength $spans] == 0} {
    error "place: no M7 supply strap in a north-south channel"
  }
  # A pair's two straps stand one strap width apart: merge spans that close
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] > 0 && $low - [lindex $merged end 1] <= [ord::microns_to_dbu 1.0]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set columns {}
  foreach span $merged {
    lassign $span low high
    foreach row {0 4} {
      lassign [lane_box $row] lane_x0 y_low lane_x1 y_high
      lappend columns [list [expr {$low - $site}] $y_low [expr {$high + $site}] $y_high]
    }
  }
  return $columns
}

set stack_columns [supply_columns]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sts_top_regions.tcl]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The channels hold about a tenth of the die, so a low target density spreads
# the cells along them instead of packing them at the pins.
global_placement -density $place(density) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

save_database 3_1_global_place.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sts_top_scan.tcl]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The regions guide global placement only. They are dropped here, because
# legalisation keeps every other cell out of them, and it pushed the clock
# buffers of the ring controller, whose region fills the west channel, up to
# 67 um away from their registers.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# The stack columns become placement blockages only now. The global placer
# counts every blockage as fixed area inside each region, wherever it lies
# (the regions' utilisation read -13 to -36%, and the placer diverged with
# GPL-0305), so it places without them, and legalisation moves the cells
# under a column out to its sides.
foreach box $stack_columns {
  odb::dbBlockage_create [ord::get_db_block] {*}$box
}
puts "stack columns [llength $stack_columns] blockages"

# The stream's bit slices were fixed for global placement only, so that
# repair may resize their cells and legalisation may then move them.
foreach inst $slice_cells_placed {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Lane-to-lane nets
# ----------------------------------------------------------------------------

# The global router laid every net from one lane pin to another on M6, and the
# 17 bits of a configuration hop with the 4 scan bits stacked in one gcell row
# of N or C, up to 19 wires on 9 tracks, while M2 and M4 beside them were
# half free. Each such net is given a buffer 2 um out from its driving pin, so
# that the long run starts at a cell and takes any horizontal layer. The
# buffers are inserted after global placement, which removed them, and are
# kept from repair for the same reason.
set lane_hops 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set lane_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      incr lane_loads
    }
  }
  if {$lane_loads == 0} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  set box    [[$driver getInst] getBBox]
  set offset [ord::microns_to_dbu 2.0]
  set gaps   [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                   [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lindex [lsort -integer -indices $gaps] 0] {
    0 { set x [expr {[$box xMin] - $offset}] }
    1 { set x [expr {[$box xMax] + $offset}] }
    2 { set y [expr {[$box yMin] - $offset}] }
    3 { set y [expr {[$box yMax] + $offset}] }
  }
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  insert_buffer -buffer_cell $place(hop_buffer) -net [get_nets -of_objects [get_pins $pin_name]] \
    -buffer_name lane_hop$lane_hops -net_name lane_hop_net$lane_hops \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr lane_hops
}
# global_connect skips a dont_touch cell, which left 286 supply pins of the
# hop buffers unconnected in run 15, so they are connected first.
global_connect
set_dont_touch [get_cells lane_hop*]
puts "buffered $lane_hops nets between lanes"

# ----------------------------------------------------------------------------
# Channel crossings
# ----------------------------------------------------------------------------

# Timing-driven placement leaves repeaters of long east-west nets beside the
# lanes in the north-south channels, where their nets cannot run straight.
move_to_channels

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The scan enable is held by case analysis, and repair leaves constant nets
# alone. Its fanout tree is built with the case lifted.
unset_case_analysis [get_ports $design(scan_enable)]
buffer_ports -inputs -outputs

# The stream bits from the first rank into the second are repaired first, at
# the wire length of place(stream_wire), with every other net held by
# dont_touch for that call (see the setting for the reason). Timing-driven
# global placement has already buffered them, so each bit is the chain of
# nets from its driver in the first rank through buffers to the second.
proc stream_chain {net} {
  set nets    [list $net]
  set reached 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_feed_rank1/* [$inst getName]]} {
      set reached 1
    } elseif {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [stream_chain [$output getNet]] more more_reached
          lappend nets {*}$more
          set reached [expr {$reached || $more_reached}]
        }
      }
    }
  }
  return [list $nets $reached]
}
set stream_bits 0
set stream {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match u_feed_rank0/* [[$driver getInst] getName]]} {
    continue
  }
  lassign [stream_chain $net] nets reached
  if {$reached} {
    incr stream_bits
    foreach chain_net $nets {
      dict set stream [$chain_net getName] 1
    }
  }
}
if {$stream_bits < 577} {
  error "place: $stream_bits stream bits between the ranks, expected the 577 beat bits at least"
}
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $stream [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "stream bits between the ranks $stream_bits, [dict size $stream] nets"
repair_design -max_wire_length $place(stream_wire)
foreach net $held_nets {
  $net setDoNotTouch 0
}

repair_design

# Nets of the command and event ports' buffer trees, split at
# place(port_wire) with every other net held
proc port_tree_nets {net nets_name} {
  upvar $nets_name nets
  if {[dict exists $nets [$net getName]]} {
    return
  }
  dict set nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        port_tree_nets [$output getNet] nets
      }
    }
  }
}
set port_nets [dict create]
foreach port [get_ports $place(port_wire_ports)] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  port_tree_nets $net port_nets
}
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $port_nets [$net getName]]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "command and event port trees: [dict size $port_nets] nets split at $place(port_wire) um"
repair_design -max_wire_length $place(port_wire)
foreach net $held_nets {
  $net setDoNotTouch 0
}
read_sdc $::env(SDC_FILE)

repair_timing -setup -repair_tns 100

# Buffers on nets that cross a lane are placed over it and must move to a
# channel, up to half a lane height away.
detailed_placement -max_displacement {500 100}
move_to_channels
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_setup place_timing.txt
report_summary place
report_design_area
report_cell_usage -verbose -file [file join $result_dir place_cells.txt]

save_database 3_place.odb

set image_name place
source [file join [file dirname [info script]] image.tcl]
