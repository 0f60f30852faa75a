# ----------------------------------------------------------------------------
# sts_top_cts.tcl : top clock trees and timing repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 3_place.odb
read_lane_views
load_constraints

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tree builder takes each lane's clock tree insertion delay from its
# timing view, so core_clk reaches the lanes' clock pins that much earlier
# than the top's own registers. feed_clk and ring_clk get trees of their own.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -repair_clock_nets

# The tree is legalised before repair, so that repair sees its real
# arrivals. Legalising after repair moved tree cells up to 120 um and left
# hold misses of 150 ps.
detailed_placement -max_displacement {500 100}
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
repair_timing -hold -hold_margin $cts(hold_margin)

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
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir cts_electrical.txt]

save_database 4_cts.odb
