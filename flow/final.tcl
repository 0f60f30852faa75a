# ----------------------------------------------------------------------------
# final.tcl : fill, supply connections and the final views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 6_fix.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold flavour has its own implant layer, so the gaps beside a
# cell take fill of its own flavour.
set fill_cells {}
foreach cell $route(fill_cells) {
  regsub {_(L|R|SL)$} $cell {} base
  foreach flavour {L R SL} {
    lappend fill_cells ${base}_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

save_database final.odb
write_def [file join $result_dir final.def]
write_verilog [file join $result_dir final.v]

# ----------------------------------------------------------------------------
# Layout stream
# ----------------------------------------------------------------------------

# KLayout reads the DEF with the LEFs that the kit's technology file names,
# and takes relative names from the DEF's folder. A run-time copy of that
# file names every LEF by its full path.
set kit_lyt [file join $::env(FLOW_HOME) platforms asap7 KLayout asap7.lyt]
set channel [open $kit_lyt r]
set lyt     [read $channel]
close $channel

set lef_entries ""
foreach lef [concat $tech(lef,tech) $tech(lef,cells) $tech(lef,macros)] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>.*</lef-files>} $lyt $lef_entries lyt] != 1} {
  error "final: $kit_lyt names no LEF"
}
set run_lyt [file join $result_dir final.lyt]
set channel [open $run_lyt w]
puts -nonewline $channel $lyt
close $channel

# The kit has no layout of the memories, which stay empty cells.
set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files [file join $::env(FLOW_HOME) platforms asap7 gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$top \
  -rd in_def=[file join $result_dir final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=[file join $result_dir final.gds] \
  -rd tech_file=$run_lyt \
  -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

load_routed_constraints final.spef
report_setup final_timing.txt
report_summary final
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $result_dir final_electrical.txt]
report_clock_tree final_clock.txt

set image_name final
source [file join [file dirname [info script]] image.tcl]
