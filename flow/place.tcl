# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalisation
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 2_floorplan.odb
load_constraints

set_global_routing_layer_adjustment $tech(layer,min)-$tech(layer,max,$top) 0.25

# Synthesis buffers are removed, so that repair buffers with placement in view
remove_buffers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -skip_io -density $place(density)

source $place(pins)

global_placement -density $place(density) -timing_driven -routability_driven

save_database 3_1_global_place.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# The scan enable is held by case analysis in every mode, and repair leaves
# constant nets alone. Its fanout tree is built with the case lifted, and the
# constraints are then read again.
unset_case_analysis [get_ports $design(scan_enable)]
buffer_ports -inputs -outputs
repair_design
read_sdc $::env(SDC_FILE)

# Setup is repaired with a margin that the clock tree and the routed wires
# are expected to take back.
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100
detailed_placement
check_placement -verbose

global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_setup place_timing.txt
report_cells place_cells_summary.txt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir place_electrical.txt]
report_cell_usage -verbose -file [file join $result_dir place_cells.txt]
report_summary place

save_database 3_place.odb

set image_name place
source [file join [file dirname [info script]] image.tcl]
