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
repair_design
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
