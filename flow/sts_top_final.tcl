# ----------------------------------------------------------------------------
# sts_top_final.tcl : top fill, supply connections and final views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_database 6_mend.odb
read_lane_views

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Gaps between RVT or SLVT cells need fillers of their own implant, so every
# filler is taken in each flavour.
set fill_cells {}
foreach cell $route(fill_cells) {
  foreach flavour {L R SL} {
    lappend fill_cells [regsub {_L$} $cell _$flavour]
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

# KLayout takes relative LEF names from the DEF's folder, so a run-time copy
# of the kit's technology file names every LEF by its full path, the lane's
# abstract included.
set kit_lyt [file join $::env(FLOW_HOME) platforms asap7 KLayout asap7.lyt]
set channel [open $kit_lyt r]
set lyt     [read $channel]
close $channel

set lef_entries ""
foreach lef [concat $tech(lef,tech) $tech(lef,cells) $tech(lef,macros) \
    [file join $result_dir sts_lane_top.lef]] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {[regsub {<lef-files>.*</lef-files>} $lyt $lef_entries lyt] != 1} {
  error "final: $kit_lyt names no LEF"
}
set run_lyt [file join $result_dir final.lyt]
set channel [open $run_lyt w]
puts -nonewline $channel $lyt
close $channel

# The kit has no layout of the memories, which stay empty cells. The lane
# stays empty too until it has a layout of its own.
set gds_files {}
foreach flavour {L R SL} {
  lappend gds_files [file join $::env(FLOW_HOME) platforms asap7 gds asap7sc7p5t_28_${flavour}_220121a.gds]
}
set lane_gds [expr {[info exists ::env(LANE_GDS)] ? [string trim $::env(LANE_GDS)] : ""}]
if {$lane_gds ne ""} {
  lappend gds_files [file normalize $lane_gds]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
} else {
  puts "final: no lane layout, u_lane0 to u_lane7 stay empty cells"
  set ::env(GDS_ALLOW_EMPTY) {(fakeram.*|sts_lane)$}
}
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
report_lane_latency final_clock.txt

set image_name final
source [file join [file dirname [info script]] image.tcl]
