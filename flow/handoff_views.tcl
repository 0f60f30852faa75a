# ----------------------------------------------------------------------------
# handoff_views.tcl : timing, constraint and netlist views for hand-off
# ----------------------------------------------------------------------------

source [file join $::env(TECH_DIR) tech.tcl]

# Some kit Liberty files time an output pin against itself
suppress_message STA 1212

set view   $::env(VIEW)
set output $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------

# The top's view is written by the lane's own view script, so both levels
# drop the clock port's driving cell the same way and take one corner a
# session. The lane's view of the same corner is read first, because every
# lane instance is timed by it.
if {$view eq "liberty"} {
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
  source [file join [file dirname [info script]] abstract.tcl]
  if {![file exists $output] || [file size $output] == 0} {
    error "handoff: abstract.tcl wrote no $output"
  }

  # abstract.tcl cuts the lane's M6 supply pins out of its obstruction and
  # stops on a block without them, so the top's abstract is written here,
  # with its M9 supply pins still under the obstruction.
  if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  }
  exit
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set block  [ord::get_db_block]
set design [$block getName]

# ----------------------------------------------------------------------------
# Netlist without fill and physical cells
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have supply pins alone
if {$view eq "netlist"} {
  set physical {}
  set checked  {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[dict exists $checked $name]} {
      continue
    }
    dict set checked $name 1
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical $name
    }
  }
  puts "handoff: $design netlist without [join [lsort $physical] {, }]"
  write_verilog -remove_cells $physical $output
  exit
}

if {$view ne "constraints"} {
  error "handoff: unknown view '$view'"
}

# ----------------------------------------------------------------------------
# Constraints of one mode, three corners
# ----------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival, so
# the SDC is measured with every corner loaded and with extracted
# parasitics. The written file names that register's clock pin and needs
# nothing else.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set libs [concat $tech(lib,$corner) $tech(lib,macros)]
  if {[info exists ::env(BLOCK_VIEWS)]} {
    lappend libs [file join $::env(BLOCK_VIEWS) sts_lane_$corner.lib]
  }
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Mean clock arrival by corner
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  set name [get_name $clock]
  set figures {}
  foreach corner $corners {
    lappend figures "$corner [format %.1f [mean_clock_arrival $name $corner]] ps"
  }
  puts "handoff: $design $::env(MODE) $name mean arrival [join $figures {, }]"
}
foreach reference [array names ::clock_arrival::chosen] {
  puts "handoff: $design $::env(MODE) reference [join [split $reference ,] { at }]"
}

write_sdc -no_timestamp -digits 3 $output

# The written file drops the comments, so it points at the reasons
set channel [open $output r]
set written [read $channel]
close $channel
set channel [open $output w]
puts $channel "# $design $::env(MODE) mode, written by flow/handoff_views.tcl from $::env(SDC_FILE)."
puts $channel "# The reason for each exception is given beside it there."
puts -nonewline $channel $written
close $channel
