# ----------------------------------------------------------------------------
# abstract.tcl : lane abstract LEF and one corner's timing view
# ----------------------------------------------------------------------------

source [file join $::env(TECH_DIR) tech.tcl]

# Some kit Liberty files time an output pin against itself
suppress_message STA 1212

set corner $::env(CORNER)
set output $::env(ABSTRACT_DIR)

# ----------------------------------------------------------------------------
# Database and one corner's libraries
# ----------------------------------------------------------------------------

# One corner per session, because with several loaded every view gets the
# slow corner's clock to output and hides hold misses at the top.
read_db $::env(ABSTRACT_DB)
set design [[ord::get_db_block] getName]
foreach lib [concat $tech(lib,$corner) $tech(lib,macros)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints without the clock driver
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc (about
# 25 ps), so the driving cell is dropped from clock ports while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {![sta::is_object $port]} {
      set port [get_ports $port]
    }
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {$ports ne {}} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------

source [file join $::env(TECH_DIR) rc.tcl]
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# A placed database has no tree yet, so its clocks stay ideal.
if {[llength [get_cells -quiet clkbuf*]] > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

file mkdir $output
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $output/${design}_$corner.lib
if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
