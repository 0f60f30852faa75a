# ----------------------------------------------------------------------------
# sts_top_pdn.tcl : top supply grid over channels and lanes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 2_2_scan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channel grid
# ----------------------------------------------------------------------------

# M7 pairs repeat at a tenth of the lane pitch, placed so that one pair runs
# down the middle of each north-south channel, whose rails have no other
# strap. Over a lane the same pairs are the stubs to its M6 supply pins.
set lane_pitch [ord::dbu_to_microns [expr {[lindex [lane_box 1] 0] - [lindex [lane_box 0] 0]}]]
set m7_width   $floorplan(m7_width)
set m7_spacing $floorplan(m7_space)
set m7_pitch   [expr {$lane_pitch / 10.0}]
set m7_offset  [lindex [supply_pairs] 0 0]

# M8 and M9 carry power only and are sized for the lanes' current. M8 is
# limited to 2 um a strap, so its pairs repeat every 6.24 um. Each rail's M9
# is a group of three 2 um straps centred on the bump sites at x = 10 + 50k
# (VSS) and 35 + 50k (VDD). pdngen drops without a message a strap that
# stands 1.5 um from its neighbour, so the straps of a group are 3 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.12 -pitch 6.24 -offset 2.0
foreach m9_offset {5.0 10.0 15.0} {
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $m9_offset
}

# pdngen's default cut arrays above M6 break the deck's via spacing, so the
# upper connections take an explicit cut pitch. In the stack from the rails to
# the M7 pairs its V6 cuts stood 34 nm apart, against the deck's 45 nm
# (V6.S.1-2-3, 35,376 markers in run 22); at a pitch of 80 nm they stand 48 nm
# apart. The stack's V2 to V4 arrays thin from 15, 10 and 9 cuts to 7, and its
# single V5 cut is unchanged.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Lane grid
# ----------------------------------------------------------------------------

# The lanes' supply pins are their M6 straps, joined where the M7 pairs
# cross them.
set lanes {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend lanes u_lane$lane
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -instances $lanes -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_database 2_floorplan.odb
