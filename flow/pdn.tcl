# ----------------------------------------------------------------------------
# pdn.tcl : VDD and VSS grid with M6 supply pins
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
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# Each memory's supply rails run east-west on M4 across its whole width, so
# M5 straps over the macro join them to the core's M6 straps.
set memories {}
foreach lib $tech(lib,macros) {
  lappend memories [file rootname [file tail $lib]]
}
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memories \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0

add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_database 2_floorplan.odb
