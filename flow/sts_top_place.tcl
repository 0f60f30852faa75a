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
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# Buffers on nets that cross a lane are placed over it and must move to a
# channel, up to half a lane height away.
detailed_placement -max_displacement {500 100}
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_setup place_timing.txt
report_design_area
report_cell_usage -verbose -file [file join $result_dir place_cells.txt]

save_database 3_place.odb

set image_name place
source [file join [file dirname [info script]] image.tcl]
