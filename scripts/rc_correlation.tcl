# ----------------------------------------------------------------------------
# rc_correlation.tcl : wire RC estimate against OpenRCX by layer
# ----------------------------------------------------------------------------
# Usage: TECH_DIR=... DATABASE=... REPORT=... [RC_FILE=...] [TOP_LAYER=...]
#        [FIT_OUT=... FIT_BASIS=...] openroad -exit scripts/rc_correlation.tcl

set limit(length_um)   20.0
set limit(c_pct)       8.0
set limit(r_pct)       12.0
set limit(nets)        30
set limit(share)       0.10

proc fail {message} {
  puts "RC CORRELATION FAIL: $message"
  exit 1
}

proc require_file {path} {
  if {$path eq "" || ![file isfile $path]} {
    fail "missing input '$path'"
  }
}

foreach name {FLOW_HOME TECH_DIR DATABASE REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : [file join $::env(TECH_DIR) rc.tcl]}]
set rules   [file join $::env(FLOW_HOME) platforms asap7 rcx_patterns.rules]
foreach path [list [file join $::env(TECH_DIR) tech.tcl] $::env(DATABASE) $rc_file $rules] {
  require_file $path
}

# ----------------------------------------------------------------------------
# Database and estimate
# ----------------------------------------------------------------------------

source [file join $::env(TECH_DIR) tech.tcl]

suppress_message STA 1212
read_lef $tech(lef,tech)
foreach lef [concat $tech(lef,cells) $tech(lef,macros)] {
  read_lef $lef
}

# The Liberty files set the units that rc.tcl is written in.
foreach lib [concat $tech(lib,SS) $tech(lib,macros)] {
  read_liberty $lib
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]
if {[info exists ::env(TOP_LAYER)]} {
  set top_layer $::env(TOP_LAYER)
} elseif {[info exists tech(layer,max,$top)]} {
  set top_layer $tech(layer,max,$top)
} else {
  fail "no top routing layer is set for '$top'"
}

source $rc_file

# Routing layers of the level, bottom up
set db_tech [ord::get_db_tech]
set layers  {}
set judging 0
foreach layer [$db_tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $tech(layer,min)} {
    set judging 1
  }
  if {$judging} {
    lappend layers [$layer getName]
  }
  if {[$layer getName] eq $top_layer} {
    break
  }
}
if {[lindex $layers end] ne $top_layer} {
  fail "no routing layers from $tech(layer,min) to '$top_layer'"
}

# The estimator keeps SI units per metre.
set scene [sta::cmd_scene]
foreach name $layers {
  set layer [$db_tech findLayer $name]
  set estimate(r,$name) [expr {[est::layer_resistance $layer $scene] * 1e-6}]
  set estimate(c,$name) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
}
set estimate(r,signal) [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set estimate(c,signal) [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set estimate(r,clock)  [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set estimate(c,clock)  [expr {[est::wire_clk_capacitance $scene] * 1e9}]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# ----------------------------------------------------------------------------
# Routed length and vias by layer
# ----------------------------------------------------------------------------

# Centre-line length of each segment from the points of the wire paths, and
# the number of vias on each cut layer.
proc wire_figures {wire} {
  global dbu
  set steps [dict create]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point  [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      set db_shape [$shape cget -shape]
      if {[$db_shape isVia]} {
        set via [$db_shape getTechVia]
        if {$via eq "NULL"} {
          set via [$db_shape getVia]
        }
        dict incr steps [[[$via getBottomLayer] getUpperLayer] getName]
      } else {
        dict incr steps [[$shape cget -layer] getName] [expr {abs($next_x - $x) + abs($next_y - $y)}]
      }
      set x $next_x
      set y $next_y
    }
  }
  set figures [dict create]
  dict for {layer step} $steps {
    if {[string match V* $layer]} {
      dict set figures $layer [expr {double($step)}]
    } else {
      dict set figures $layer [expr {double($step) / $dbu}]
    }
  }
  return $figures
}

set samples       {}
set clock_samples {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set figures [wire_figures $wire]
  set length  0.0
  dict for {layer value} $figures {
    if {![string match V* $layer]} {
      set length [expr {$length + $value}]
    }
  }
  if {$length <= $limit(length_um)} {
    continue
  }
  set resistance  [$net getTotalResistance]
  set capacitance [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  if {$resistance <= 0.0 || $capacitance <= 0.0} {
    fail "net [$net getName] is routed for $length um but has no extracted R or C"
  }
  if {$type eq "CLOCK"} {
    lappend clock_samples [list $length $figures $resistance $capacitance]
  } else {
    lappend samples [list $length $figures $resistance $capacitance]
  }
}
if {[llength $samples] == 0} {
  fail "no extracted signal net is longer than $limit(length_um) um"
}

# ----------------------------------------------------------------------------
# Unit values by least squares
# ----------------------------------------------------------------------------

# The fit takes the estimator's own model: C is the sum of length times C per
# um over the layers, and R adds a resistance for each via. Every layer and
# cut a kept net uses is fitted, also those outside the judged range, so that
# none is charged with another's share. Each net is weighted by the inverse
# of its length because the scatter of a sum of independent pieces grows with
# the length. The vias are fitted but not judged, since OpenRCX takes their
# resistance from the set_layer_rc -via values of the estimate itself.
proc solve {matrix vector} {
  set size [llength $vector]
  for {set row 0} {$row < $size} {incr row} {
    lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} {
      return -code error $column
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set pivot_row [lindex $matrix $column]
    for {set row 0} {$row < $size} {incr row} {
      if {$row == $column} {
        continue
      }
      set factor [expr {[lindex $matrix $row $column] / [lindex $pivot_row $column]}]
      set updated {}
      foreach value [lindex $matrix $row] pivot_value $pivot_row {
        lappend updated [expr {$value - $factor * $pivot_value}]
      }
      lset matrix $row $updated
    }
  }
  set solution {}
  for {set row 0} {$row < $size} {incr row} {
    lappend solution [expr {[lindex $matrix $row end] / [lindex $matrix $row $row]}]
  }
  return $solution
}

proc fit {samples terms column} {
  set size   [llength $terms]
  set matrix [lrepeat $size [lrepeat $size 0.0]]
  set vector [lrepeat $size 0.0]
  foreach sample $samples {
    lassign $sample length figures
    set target [lindex $sample $column]
    set values {}
    foreach term $terms {
      lappend values [expr {[dict exists $figures $term] ? [dict get $figures $term] : 0.0}]
    }
    for {set row 0} {$row < $size} {incr row} {
      set value [lindex $values $row]
      if {$value == 0.0} {
        continue
      }
      lset vector $row [expr {[lindex $vector $row] + $value * $target / $length}]
      set updated {}
      foreach entry [lindex $matrix $row] other $values {
        lappend updated [expr {$entry + $value * $other / $length}]
      }
      lset matrix $row $updated
    }
  }
  if {[catch {solve $matrix $vector} solution]} {
    fail "the [lindex {- - R C} $column] fit cannot separate [lindex $terms $solution]"
  }

  # Scatter of each net about the fit, relative to its extracted value
  set sum 0.0
  foreach sample $samples {
    lassign $sample length figures
    set target [lindex $sample $column]
    set model 0.0
    foreach term $terms value $solution {
      if {[dict exists $figures $term]} {
        set model [expr {$model + $value * [dict get $figures $term]}]
      }
    }
    set sum [expr {$sum + (($target - $model) / $target) ** 2}]
  }
  return [list $solution [expr {100.0 * sqrt($sum / [llength $samples])}]]
}

set metals {}
set cuts   {}
foreach sample $samples {
  foreach term [dict keys [lindex $sample 1]] {
    if {[string match V* $term]} {
      if {$term ni $cuts} {
        lappend cuts $term
      }
    } elseif {$term ni $metals} {
      lappend metals $term
    }
  }
}
set metals [lsort -dictionary $metals]
set cuts   [lsort -dictionary $cuts]

lassign [fit $samples [concat $metals $cuts] 2] r_values r_scatter
lassign [fit $samples $metals 3] c_values c_scatter
foreach term [concat $metals $cuts] value $r_values {
  set extracted(r,$term) $value
}
foreach term $metals value $c_values {
  set extracted(c,$term) $value
}

# Nets that run a tenth of their length or more on a layer
foreach name $metals {
  set nets($name)         0
  set layer_length($name) 0.0
}
foreach sample $samples {
  lassign $sample total figures
  dict for {term value} $figures {
    if {[string match V* $term]} {
      continue
    }
    set layer_length($term) [expr {$layer_length($term) + $value}]
    if {$value >= $limit(share) * $total} {
      incr nets($term)
    }
  }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

proc error_pct {estimate extracted} {
  return [expr {100.0 * ($estimate - $extracted) / $extracted}]
}

set lines {}
lappend lines "RC correlation of $top, [llength $samples] signal nets over $limit(length_um) um"
lappend lines "database $::env(DATABASE)"
lappend lines "estimate $rc_file"
lappend lines ""
lappend lines [format "%-7s %6s  %8s %8s %8s  %8s %8s %8s  %s" \
  layer nets "R est" "R ext" "R err" "C est" "C ext" "C err" verdict]
lappend lines [format "%-7s %6s  %8s %8s %8s  %8s %8s %8s" \
  "" "" ohm/um ohm/um % fF/um fF/um %]

set misses {}
foreach name $layers {
  if {![info exists nets($name)] || $nets($name) < $limit(nets)} {
    set count [expr {[info exists nets($name)] ? $nets($name) : 0}]
    lappend lines [format "%-7s %6d  %8.2f %8s %8s  %8.4f %8s %8s  %s" $name $count \
      $estimate(r,$name) - - $estimate(c,$name) - - "too few nets"]
    lappend misses "$name has $count nets, fewer than $limit(nets) to judge"
    continue
  }
  set r_error [error_pct $estimate(r,$name) $extracted(r,$name)]
  set c_error [error_pct $estimate(c,$name) $extracted(c,$name)]
  set verdict {}
  if {abs($r_error) > $limit(r_pct)} {
    lappend verdict R
    lappend misses [format "%s R %+.1f%%" $name $r_error]
  }
  if {abs($c_error) > $limit(c_pct)} {
    lappend verdict C
    lappend misses [format "%s C %+.1f%%" $name $c_error]
  }
  set verdict [expr {[llength $verdict] ? "FAIL [join $verdict {, }]" : "ok"}]
  lappend lines [format "%-7s %6d  %8.2f %8.2f %+8.1f  %8.4f %8.4f %+8.1f  %s" $name $nets($name) \
    $estimate(r,$name) $extracted(r,$name) $r_error \
    $estimate(c,$name) $extracted(c,$name) $c_error $verdict]
}

# The placement estimate takes one value for every layer, so it is set
# against the length-weighted mean of the fitted layers.
set total_length 0.0
set r_mean 0.0
set c_mean 0.0
foreach name $metals {
  set total_length [expr {$total_length + $layer_length($name)}]
  set r_mean [expr {$r_mean + $layer_length($name) * $extracted(r,$name)}]
  set c_mean [expr {$c_mean + $layer_length($name) * $extracted(c,$name)}]
}
set r_mean [expr {$r_mean / $total_length}]
set c_mean [expr {$c_mean / $total_length}]
lappend lines [format "%-7s %6d  %8.2f %8.2f %+8.1f  %8.4f %8.4f %+8.1f  %s" signal [llength $samples] \
  $estimate(r,signal) $r_mean [error_pct $estimate(r,signal) $r_mean] \
  $estimate(c,signal) $c_mean [error_pct $estimate(c,signal) $c_mean] "not judged"]

# The clock estimate is one value for the whole tree. It takes the fitted
# layer values weighted by the clock nets' own lengths on each layer. Their
# extracted totals per um also hold the vias down to the sinks, which short
# leaf nets are full of, and charged to a long trunk they doubled its delay.
set clock_length 0.0
set clock_r      0.0
set clock_c      0.0
foreach sample $clock_samples {
  lassign $sample length figures
  dict for {term value} $figures {
    if {[string match V* $term] || ![info exists extracted(c,$term)]} {
      continue
    }
    set clock_length [expr {$clock_length + $value}]
    set clock_r      [expr {$clock_r + $value * $extracted(r,$term)}]
    set clock_c      [expr {$clock_c + $value * $extracted(c,$term)}]
  }
}
if {$clock_length > 0.0} {
  set extracted(r,clock) [expr {$clock_r / $clock_length}]
  set extracted(c,clock) [expr {$clock_c / $clock_length}]
  lappend lines [format "%-7s %6d  %8.2f %8.2f %+8.1f  %8.4f %8.4f %+8.1f  %s" clock [llength $clock_samples] \
    $estimate(r,clock) $extracted(r,clock) [error_pct $estimate(r,clock) $extracted(r,clock)] \
    $estimate(c,clock) $extracted(c,clock) [error_pct $estimate(c,clock) $extracted(c,clock)] "not judged"]
}

lappend lines ""
lappend lines [format "fit scatter by net: R %.1f%%, C %.1f%% rms" $r_scatter $c_scatter]
lappend lines [format "limits: R %.0f%%, C %.0f%%, at least %d nets a layer" \
  $limit(r_pct) $limit(c_pct) $limit(nets)]
if {[llength $misses] == 0} {
  set verdict "RC CORRELATION PASS ($top): $tech(layer,min) to $top_layer within limits"
} else {
  set verdict "RC CORRELATION FAIL ($top): [join $misses {, }]"
}
lappend lines $verdict

# ----------------------------------------------------------------------------
# Fitted estimate
# ----------------------------------------------------------------------------

# Layers with too few nets keep the kit's values, and the fitted clock value
# needs a routed tree.
if {[info exists ::env(FIT_OUT)]} {
  if {![info exists extracted(r,clock)]} {
    fail "no routed clock net longer than $limit(length_um) um to fit the clock estimate"
  }
  set basis [expr {[info exists ::env(FIT_BASIS)] ? $::env(FIT_BASIS) : $::env(DATABASE)}]
  set fit {}
  lappend fit "# [string repeat - 76]"
  lappend fit "# [file tail $::env(FIT_OUT)] : wire estimate of $top fitted to OpenRCX"
  lappend fit "# [string repeat - 76]"
  lappend fit "# Generated by scripts/rc_correlation.tcl (make rc-fit) from $basis."
  lappend fit [format "# Basis: %d signal nets over %.0f um, %.0f um in all; %d clock nets, %.0f um." \
    [llength $samples] $limit(length_um) $total_length [llength $clock_samples] $clock_length]
  lappend fit [format "# Least squares by layer, each net weighted by 1/length; scatter R %.1f%%, C %.1f%% rms." \
    $r_scatter $c_scatter]
  lappend fit ""
  foreach name $layers {
    if {![info exists nets($name)] || $nets($name) < $limit(nets)} {
      continue
    }
    lappend fit [format "set_layer_rc -layer %-3s -resistance %.4E -capacitance %.4E  ;# %5d nets %9.0f um" \
      $name [expr {$extracted(r,$name) * 1e-3}] $extracted(c,$name) $nets($name) $layer_length($name)]
  }
  lappend fit [format "set_wire_rc -signal -resistance %.4E -capacitance %.4E" [expr {$r_mean * 1e-3}] $c_mean]
  lappend fit [format "set_wire_rc -clock  -resistance %.4E -capacitance %.4E" \
    [expr {$extracted(r,clock) * 1e-3}] $extracted(c,clock)]
  set channel [open $::env(FIT_OUT) w]
  puts $channel [join $fit "\n"]
  close $channel
  puts "RC fit written to $::env(FIT_OUT)"
}

set channel [open $::env(REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

if {[llength $misses] > 0} {
  exit 1
}
