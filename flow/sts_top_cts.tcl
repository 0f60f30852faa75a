# ----------------------------------------------------------------------------
# sts_top_cts.tcl : top clock trunks, taps and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sts_top_clock.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

load_database 3_place.odb
read_lane_views
load_constraints

set block [ord::get_db_block]
clock_geometry

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Each clock port keeps only its root buffer. The lanes' clock pins are set
# apart, and every other sink joins the region where it is placed. Leaves
# of core_clk stand above the lane columns, those of feed_clk at the west
# edge and at the crossings of the stream ranks. Each clock gate gets a tap
# of its own, because the tree builder balances a gate's registers apart
# from every other sink.
#
# core_clk's port registers (REGION_port) get a tap of their own in each
# region too. The sign-off holds them within 5% of the period of their
# mean, and the balancing below sets each tap's mean, not the spread of the
# branches under it: in run 28 the 16 held_lane registers of u_cmd_router
# and u_evt_broadcast sat on the late leaves of tap N0, 57 to 59 ps after
# the port registers' mean at SS, with every other port register within
# 45 ps. feed_clk is left as it is: 1,741 of its registers are port
# registers, so its taps' means are theirs already.
set port_insts [dict create]
foreach db_name [dict values [port_register_names]] {
  dict set port_insts $db_name 1
}
set leaf_columns(core_clk) $lane_columns
set leaf_columns(feed_clk) [lmap column {0 1 3} {lindex $column_centres $column}]
foreach clock {core_clk feed_clk} {
  set lanes($clock) {}
  set sinks($clock) {}
  set gates 0
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend lanes($clock) $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set region [clock_region $x $y $leaf_columns($clock)]
    if {[string match ICG* [$master getName]]} {
      set region ${region}_gate[incr gates]
    } elseif {$clock eq "core_clk" && [dict exists $port_insts [[$iterm getInst] getName]]} {
      set region ${region}_port
    }
    dict lappend sinks($clock) $region $iterm
  }
  dict for {region iterms} $sinks($clock) {
    puts [format "%-9s %-5s %5d sinks" $clock $region [llength $iterms]]
  }
}

# A region's port registers are split into groups whose members lie within
# cts(leaf_wire) of another member of their group (single linkage), and
# each group gets a tap. A register left 100 um or more from the rest, as
# the reset synchronizer's first stage in N0 and u_cmd_router/cmd_ready in
# N1 are, hung on one tap with them came 57 and 93 ps after the mean at SS
# behind the buffers that the tree puts on the long leaf wire (trial at
# CTS on run 28's placement).
proc split_groups {iterms reach} {
  set count [llength $iterms]
  set points [lmap iterm $iterms {lrange [$iterm getAvgXY] 1 2}]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set a 0} {$a < $count} {incr a} {
      lassign [lindex $points $a] xa ya
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        lassign [lindex $points $b] xb yb
        set ga [lindex $group $a]
        set gb [lindex $group $b]
        if {$ga != $gb && abs($xa - $xb) + abs($ya - $yb) <= $reach} {
          set low [expr {min($ga, $gb)}]
          set group [lmap value $group {expr {$value == $ga || $value == $gb ? $low : $value}}]
          set changed 1
        }
      }
    }
  }
  set groups [dict create]
  foreach iterm $iterms value $group {
    dict lappend groups $value $iterm
  }
  return [dict values $groups]
}

set split [dict create]
dict for {region iterms} $sinks(core_clk) {
  if {![string match *_port $region]} {
    dict set split $region $iterms
    continue
  }
  set groups [split_groups $iterms [ord::microns_to_dbu $cts(leaf_wire)]]
  if {[llength $groups] == 1} {
    dict set split $region $iterms
    continue
  }
  set number 0
  foreach members $groups {
    dict set split $region[incr number] $members
    puts [format "%-9s %-5s %5d sinks" core_clk $region$number [llength $members]]
  }
}
set sinks(core_clk) $split

# ----------------------------------------------------------------------------
# core_clk trunk
# ----------------------------------------------------------------------------

# An H-tree on the channels' centre lines. The port lies on the north edge,
# so channel N is fed along N itself: from the port to the crossing of the
# centre column, and out along N to the crossings of columns 0-1 and 2-3.
# Channels C and S are fed down the centre column to C, along C to the same
# crossings, and down those to S. Each leaf stands above a lane column.
set port [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
set centre_x [lindex $column_centres 2]
set net [clock_buffer core_clk_root $cts(trunk_buffer) $port_x $row_centre(N) [$block findNet core_clk]]
set net [clock_link core_clk_north $net $port_x $row_centre(N) $centre_x $row_centre(N)]
set north [clock_buffer core_clk_north $cts(trunk_buffer) $centre_x $row_centre(N) $net]
set net [clock_link core_clk_centre $north $centre_x $row_centre(N) $centre_x $row_centre(C)]
set centre [clock_buffer core_clk_centre $cts(trunk_buffer) $centre_x $row_centre(C) $net]

set leaves {}
foreach side {west east} column {1 3} lane_pair {{0 1} {2 3}} {
  set x [lindex $column_centres $column]
  set net [clock_link core_clk_${side}_N $north $centre_x $row_centre(N) $x $row_centre(N)]
  set spines(N) [clock_buffer core_clk_${side}_N $cts(trunk_buffer) $x $row_centre(N) $net]
  set net [clock_link core_clk_${side}_C $centre $centre_x $row_centre(C) $x $row_centre(C)]
  set spines(C) [clock_buffer core_clk_${side}_C $cts(trunk_buffer) $x $row_centre(C) $net]
  set net [clock_link core_clk_${side}_S $spines(C) $x $row_centre(C) $x $row_centre(S)]
  set spines(S) [clock_buffer core_clk_${side}_S $cts(trunk_buffer) $x $row_centre(S) $net]
  set segments [tcl::mathfunc::max {*}[lmap lane $lane_pair {link_segments [expr {abs([lindex $lane_columns $lane] - $x)}]}]]
  foreach row {N C S} {
    foreach lane $lane_pair {
      set leaf_x [lindex $lane_columns $lane]
      set net [clock_link core_clk_leaf_$row$lane $spines($row) $x $row_centre($row) $leaf_x $row_centre($row) $segments]
      set leaf [clock_buffer core_clk_leaf_$row$lane $cts(trunk_buffer) $leaf_x $row_centre($row) $net]
      lappend leaves [list $row$lane $leaf $leaf_x $row_centre($row)]
    }
  }
}

# Each lane's clock pin has a driver just outside it, on the leaf of its
# column in N (north row) or C (south row).
set drivers {}
foreach iterm $lanes(core_clk) {
  set lane [[$iterm getInst] getName]
  regexp {(\d+)$} $lane -> index
  lassign [lsearch -inline -index 0 $leaves [expr {$index < 4 ? "N" : "C"}][expr {$index % 4}]] \
    name net leaf_x leaf_y
  lassign [$iterm getAvgXY] found x y
  set net [clock_link core_clk_${lane}_along $net $leaf_x $leaf_y $x $leaf_y]
  $iterm connect [clock_buffer core_clk_$lane $cts(trunk_buffer) $x [expr {$y + [ord::microns_to_dbu 2]}] $net]
  lappend drivers core_clk_$lane
}

set taps(core_clk) [region_taps core_clk $sinks(core_clk) $leaves]

# ----------------------------------------------------------------------------
# feed_clk trunk
# ----------------------------------------------------------------------------

# The port sits on the west edge beside channel C. Two links run along C
# from the root, one to the crossing of each stream rank, so that the first
# rank's leaf drives only its own regions. The reset synchronizers hang on
# the root.
set west_x [lindex $column_centres 0]
set root [clock_buffer feed_clk_root $cts(trunk_buffer) $west_x $row_centre(C) [$block findNet feed_clk]]
set feed_leaves [list [list C0 $root $west_x $row_centre(C)]]
foreach rank {0 1} column {1 3} {
  set x [lindex $column_centres $column]
  set net [clock_link feed_clk_rank$rank $root $west_x $row_centre(C) $x $row_centre(C)]
  set net [clock_buffer feed_clk_rank$rank $cts(trunk_buffer) $x $row_centre(C) $net]
  lappend feed_leaves [list rank$rank $net $x $row_centre(C)]
}
set taps(feed_clk) [region_taps feed_clk $sinks(feed_clk) $feed_leaves]

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------

# The builder gets every tap net, every clock gate's output and ring_clk,
# since a net left out of the list gets no tree at all. Names are passed
# as one string, so that escaped brackets reach the database unchanged.
set tree_nets {}
foreach tap [concat $taps(core_clk) $taps(feed_clk)] {
  set net [[[$block findInst $tap] findITerm Y] getNet]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && ![$iterm isOutputSignal]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}
lappend tree_nets ring_clk
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -clk_nets [join $tree_nets " "] -sink_clustering_enable

# A stream rank's gate clocks 64 flops that lie in two east-west channels,
# and the builder left leaf nets of up to 140 um there. Long clock nets are
# split before the balancing measures them.
#
# The trunk and the links to the taps already stand in repeated segments of
# at most cts(repeater_distance), but repair_clock_nets splits every clock
# net over cts(leaf_wire) and cannot be told to skip a net (a dont_touch net
# stops it with RSZ-3006). Its splits doubled the trunk's stages (run 16b:
# 22 stages from the port to u_lane4's driver, 637 ps at SS, and every tap
# balanced to 949 ps). The buffers that it puts on the trunk, those whose
# fanout reaches a trunk cell through new buffers only, are taken out again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_clock_nets -max_wire_length $cts(leaf_wire)

proc on_trunk {inst before} {
  set queue [list $inst]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set output [[$current findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $before [$load getName]]} {
        if {[regexp {^(core|feed)_clk_} [$load getName]]} {
          return 1
        }
      } elseif {[$load findITerm Y] ne "NULL"} {
        lappend queue $load
      }
    }
  }
  return 0
}

set undone 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![on_trunk $inst $before]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr undone
}
puts "$undone buffers taken off the trunk after repair_clock_nets"

detailed_placement -max_displacement {500 100}
check_placement -verbose

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# The top's registers are clocked later than the lanes' pins by the lane's
# own insertion delay, taken from its SS view midway between the shortest
# and the longest branch (rise).
set channel [open [file join $::env(LANE_VIEWS) sts_lane_SS.lib] r]
set view [read $channel]
close $channel
regexp {min_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> shortest
regexp {max_clock_tree_path;.*?values\("([0-9.]+)"\)} $view -> longest
set lane_insertion [expr {($shortest + $longest) / 2 * 1e-12}]
puts [format "lane insertion delay %.1f ps at SS" [expr {$lane_insertion * 1e12}]]

# Delay buffers go in front of every tap or lane driver that is early. The
# first pass takes a stage delay above the real one and rounds down, so that
# no tap overshoots and lifts the target. Each later pass uses the delay
# that a stage gave in the pass before.
load_tree_constraints -placement
set ends [concat $taps(core_clk) $drivers $taps(feed_clk)]
set stage 30e-12
for {set pass 0} {$pass < $cts(balance_passes)} {incr pass} {
  set arrivals [tap_arrivals $ends slow]
  set core_target [expr {$lane_insertion + [tcl::mathfunc::max {*}[lmap name $drivers {dict get $arrivals $name}]]}]
  foreach name $taps(core_clk) {
    set core_target [expr {max($core_target, [dict get $arrivals $name])}]
  }
  set feed_target [tcl::mathfunc::max {*}[lmap name $taps(feed_clk) {dict get $arrivals $name}]]

  set added {}
  foreach name $ends {
    if {[string match feed_clk* $name]} {
      set target $feed_target
    } elseif {$name in $drivers} {
      set target [expr {$core_target - $lane_insertion}]
    } else {
      set target $core_target
    }
    set early [expr {($target - [dict get $arrivals $name]) / $stage}]
    set count [expr {$pass == 0 ? int(floor($early)) : int(round($early))}]
    puts [format "pass %d %-26s %7.1f ps, target %7.1f ps, %2d stages" $pass $name \
      [expr {[dict get $arrivals $name] * 1e12}] [expr {$target * 1e12}] $count]
    if {$count <= 0} {
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    # The delay cell is a hold cell, which the flow keeps out of repair. The
    # net takes a name of its own, since Verilator rejects an instance named
    # like a net (top scan shift, run 15).
    unset_dont_use [get_lib_cells */$cts(delay_buffer)]
    for {set index 0} {$index < $count} {incr index} {
      set input [[[$block findInst $name] findITerm A] getNet]
      insert_buffer -net [$input getName] -load_pins [get_pins $name/A] \
        -buffer_cell $cts(delay_buffer) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_delay -net_name ${name}_delay_net
    }
    set_dont_use [get_lib_cells */$cts(delay_buffer)]
    dict set added $name [list $count [dict get $arrivals $name]]
  }
  detailed_placement -max_displacement {500 100}
  estimate_parasitics -placement
  if {[dict size $added] == 0} {
    break
  }

  set arrivals [tap_arrivals $ends slow]
  set delays {}
  dict for {name change} $added {
    lassign $change count before
    lappend delays [expr {([dict get $arrivals $name] - $before) / $count}]
  }
  set stage [expr {max(5e-12, [tcl::mathop::+ {*}$delays] / [llength $delays])}]
  puts [format "pass %d: %.1f ps a delay stage" $pass [expr {$stage * 1e12}]]
}

# Buffers on two-pin nets beside a lane row but in different north-south
# channels move to an east-west channel. The trunk has no such net.
move_to_channels
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

load_tree_constraints -placement

# Repair runs with the scan enable free, so that the shift paths between
# neighbouring flops get their hold delay too.
unset_case_analysis [get_ports $design(scan_enable)]

# Slew and load are repaired with a margin, since routed wires come out a
# tenth longer than the placement estimate on average.
repair_design -slew_margin $cts(slew_margin) -cap_margin $cts(cap_margin)
repair_timing -setup -setup_margin $cts(setup_margin) -repair_tns 100
repair_hold $cts(hold_margin)

# Buffers on nets that cross a lane are placed over it and must move to a
# channel, up to half a lane height away.
detailed_placement -max_displacement {500 100}
move_to_channels
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_tree_constraints -placement
report_setup cts_timing.txt
report_summary cts
report_clock_tree cts_clock.txt
report_lane_latency cts_clock.txt
report_clock_arrivals cts_arrivals.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir cts_electrical.txt]

set channel [open [file join $result_dir cts_taps.txt] w]
foreach corner $corners {
  dict for {name arrival} [tap_arrivals $ends $corner] {
    puts $channel [format "%-6s %-26s %7.1f" $corner $name [expr {$arrival * 1e12}]]
  }
}
close $channel

save_database 4_cts.odb
