# ----------------------------------------------------------------------------
# sts_top_gates.tcl : clock gates at failing setup checks move to SLVT
# ----------------------------------------------------------------------------

# The swap round shares its script with the lane and swaps only cells on a
# path's data side. At the top, the stream ranks' enables end on clock gates
# whose gating check takes 86 ps of setup at SS, and run 25e's route left six
# of those checks failing (worst -9.1 ps, feed_in_tvalid into the first
# rank's output gates of channel N). Each clock gate that ends a failing
# setup path moves to SLVT, which shortens its setup and its clock-to-GCLK
# delay, when that raises its own check and keeps the worst setup and hold
# slack of the design at or above where they were or their margins. The
# flavours share one layout, so no wire changes.

source [file join [file dirname [info script]] load.tcl]

load_database 6_eco.odb
read_lane_views

# The swap round's extraction of this database is read, not made again
proc read_eco_parasitics {} {
  global corners result_dir
  foreach corner $corners {
    read_spef -corner $corner [file join $result_dir eco.spef]
  }
}

set ::clock_tree_built 1
load_constraints
read_eco_parasitics
read_sdc $::env(SDC_FILE)
read_eco_parasitics
report_summary gates_before

# The swaps are judged with scan_en free, so the chains' hold guards them too
unset_case_analysis [get_ports $design(scan_enable)]

proc twin_of {cell} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL twin]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$twin] 0]
}

set hold_floor  [expr {min([worst_slack -min], $route(hold_margin))}]
set setup_start [worst_slack -max]
set swapped {}
set tried   [dict create]
for {set step 0} {$step < 100} {incr step} {
  set chosen ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set name [get_full_name $cell]
    if {[string match ICG* [get_property $cell ref_name]] && ![dict exists $tried $name]
        && [twin_of $cell] ne ""} {
      set chosen   $cell
      set endpoint [get_property $path_end endpoint]
      set slack    [get_property $path_end slack]
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  set name     [get_full_name $chosen]
  set original [get_property $chosen ref_name]
  dict set tried $name 1
  set setup_before [worst_slack -max]
  replace_cell $chosen [twin_of $chosen]
  if {[get_property $endpoint slack_max] > $slack && [worst_slack -min] >= $hold_floor
      && [worst_slack -max] >= min($setup_before, $route(setup_margin))} {
    lappend swapped [list $name $original [get_property $chosen ref_name]]
  } else {
    replace_cell $chosen [lindex [get_lib_cells */$original] 0]
  }
}
puts [format "gates: %d clock gates to SLVT; setup %.1f to %.1f ps, hold %.1f ps" \
  [llength $swapped] $setup_start [worst_slack -max] [worst_slack -min]]

set_case_analysis 0 [get_ports $design(scan_enable)]
global_connect
save_database 6_gates.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open [file join $result_dir gates_changes.txt] w]
foreach entry $swapped {
  puts $channel [format "%-64s %-24s %s" {*}$entry]
}
close $channel

report_setup gates_timing.txt
report_summary gates [list gate_swaps [llength $swapped]]
