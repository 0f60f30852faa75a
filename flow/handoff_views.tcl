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

if {$view ni {constraints arrivals reference}} {
  error "handoff: unknown view '$view'"
}

# ----------------------------------------------------------------------------
# Timing session of one mode
# ----------------------------------------------------------------------------

# The port budgets refer to one register's clock pin (-reference_pin), the
# register nearest the mean clock arrival. The sign-off times one corner a
# session and takes that register at each corner, while a session with
# several corners loaded takes the register nearest every corner's mean at
# once, which can be another. So the constraints and the check of their
# reference load the reference corner alone, as the sign-off does, and only
# the arrival report loads all three.
set corners [expr {$view eq "arrivals" ? {SS TT FF} : [list $::env(REFERENCE_CORNER)]}]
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

if {$view eq "arrivals"} {
  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set figures {}
    foreach corner $corners {
      lappend figures "$corner [format %.1f [mean_clock_arrival $name $corner]] ps"
    }
    lappend lines "$design $::env(MODE) $name mean arrival [join $figures {, }]"
  }
  set channel [open $output w]
  puts $channel "# mean clock arrival of $design in $::env(MODE) mode over its registers, written by flow/handoff_views.tcl"
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit
}

# The register that this session takes for each clock, by the sign-off's own
# rule (at_mean_arrival) at the reference corner
set chosen {}
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock register
  dict set chosen $clock [string map {\\ {}} $register]
  puts "handoff: $design $::env(MODE) reference of $clock at $::env(REFERENCE_CORNER): $register"
}
if {![dict size $chosen]} {
  error "handoff: the constraints took no reference register at $::env(REFERENCE_CORNER)"
}

# ----------------------------------------------------------------------------
# Check of a written file's reference registers
# ----------------------------------------------------------------------------

# Every -reference_pin of the file must name the register that this session
# takes for its clock, and every clock with a reference must appear.
if {$view eq "reference"} {
  set channel [open $::env(CHECKED_SDC) r]
  set text [read $channel]
  close $channel
  set problems {}
  set seen {}
  set count 0
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    incr count
    dict set seen $clock 1
    # The file escapes bus brackets that the timer's names leave bare
    set pin [string map {\\ {}} $pin]
    if {![dict exists $chosen $clock]} {
      lappend problems "a reference pin $pin for $clock, which took no reference register"
    } elseif {$pin ne [dict get $chosen $clock]} {
      lappend problems "$pin for $clock where the sign-off's rule takes [dict get $chosen $clock] at $::env(REFERENCE_CORNER)"
    }
  }
  if {[regexp -all -- {-reference_pin} $text] != $count} {
    lappend problems "[regexp -all -- {-reference_pin} $text] -reference_pin options, of which $count were read"
  }
  dict for {clock register} $chosen {
    if {![dict exists $seen $clock]} {
      lappend problems "no -reference_pin for $clock"
    }
  }
  if {[llength $problems]} {
    puts "HANDOFF REFERENCE FAIL: $::env(CHECKED_SDC): [join [lsort -unique $problems] {; }]"
    exit 1
  }
  puts "HANDOFF REFERENCE PASS: $::env(CHECKED_SDC) names the register of [join [dict keys $chosen] {, }] that the sign-off takes at $::env(REFERENCE_CORNER) ($count port delays)"
  exit
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

write_sdc -no_timestamp -digits 3 $output

# The written file drops the comments, so it points at the reasons
set channel [open $output r]
set written [read $channel]
close $channel
set channel [open $output w]
puts $channel "# $design $::env(MODE) mode, written by flow/handoff_views.tcl from $::env(SDC_FILE)."
puts $channel "# The port delays refer to the register nearest the mean clock arrival at $::env(REFERENCE_CORNER)."
puts $channel "# The reason for each exception is given beside it there."
puts -nonewline $channel $written
close $channel
