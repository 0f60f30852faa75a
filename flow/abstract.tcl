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

# ----------------------------------------------------------------------------
# Supply pin cut-outs
# ----------------------------------------------------------------------------

# The bloated obstruction covers the supply pins on the top layer too, so a
# via that the top drops onto a pin would lie inside the obstruction. Each
# pin is cut out of it with the wide-metal spacing around it, where the lane
# can hold no other metal, and the rest of the layer stays obstructed.

# The obstruction is cut into bands at every pin edge in y. In each band the
# pins that span it are taken out of its x range.
proc cut_out {box holes} {
  lassign $box x_low y_low x_high y_high
  set edges [list $y_low $y_high]
  foreach hole $holes {
    foreach edge [list [lindex $hole 1] [lindex $hole 3]] {
      if {$edge > $y_low && $edge < $y_high} {
        lappend edges $edge
      }
    }
  }
  set edges  [lsort -real -unique $edges]
  set pieces {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set bottom [lindex $edges $index]
    set top    [lindex $edges [expr {$index + 1}]]
    set spans  {}
    foreach hole $holes {
      lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
      if {$hole_y0 <= $bottom && $hole_y1 >= $top} {
        lappend spans [list $hole_x0 $hole_x1]
      }
    }
    set x     $x_low
    set gaps  {}
    foreach span [lsort -real -index 0 $spans] {
      lassign $span span_x0 span_x1
      if {$span_x0 > $x} {
        lappend gaps [list $x [expr {min($span_x0, $x_high)}]]
      }
      set x [expr {max($x, $span_x1)}]
    }
    if {$x < $x_high} {
      lappend gaps [list $x $x_high]
    }

    # A gap that continues one of the band below extends that piece.
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      set merged 0
      for {set piece 0} {$piece < [llength $pieces]} {incr piece} {
        lassign [lindex $pieces $piece] piece_x0 piece_y0 piece_x1 piece_y1
        if {$piece_x0 == $gap_x0 && $piece_x1 == $gap_x1 && $piece_y1 == $bottom} {
          lset pieces $piece 3 $top
          set merged 1
          break
        }
      }
      if {!$merged} {
        lappend pieces [list $gap_x0 $bottom $gap_x1 $top]
      }
    }
  }
  return $pieces
}

proc cut_supply_pins {path pin_layer clearance} {
  set lef_file   [open $path r]
  set lines      [split [read $lef_file] "\n"]
  close $lef_file

  set pins    {}
  set section ""
  set layer   ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section $name
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section in {VDD VSS} && $layer eq $pin_layer
              && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend pins [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
                         [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
  }
  if {[llength $pins] == 0} {
    error "abstract: no supply pin on $pin_layer"
  }

  set lines_out {}
  set section ""
  set layer   ""
  set cut     0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section OBS
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$section eq "OBS" && $layer eq $pin_layer
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      foreach piece [cut_out [list $x0 $y0 $x1 $y1] $pins] {
        lappend lines_out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      incr cut
      continue
    }
    lappend lines_out $line
  }
  if {$cut == 0} {
    error "abstract: no $pin_layer obstruction to cut"
  }
  set lef_file [open $path w]
  puts -nonewline $lef_file [join $lines_out "\n"]
  close $lef_file
  puts "abstract: [llength $pins] supply pins cut out of the $pin_layer obstruction"
}

if {[info exists ::env(ABSTRACT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
  cut_supply_pins $::env(ABSTRACT_LEF) M6 0.072
}
