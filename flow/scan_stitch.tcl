# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch the scan flops into chains by location
# ----------------------------------------------------------------------------
# Sourced by the placement stage after global placement.

set block  [ord::get_db_block]
set chains $place(scan_chains)

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The flops are cut into one horizontal band a chain, each taken east along
# its lower half and back west along its upper half, so that every chain
# starts and ends near the scan pins on the west edge.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops"
}
set flops [lsort -integer -index 2 $flops]
set band  [expr {int(ceil(double([llength $flops]) / $chains))}]

set report [open [file join $result_dir scan_chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]
  set half    [expr {[llength $members] / 2}]
  set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set inward  [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order   {}
  foreach member [concat $outward $inward] {
    lappend order [lindex $member 0]
  }

  # A chain never ends on a synchronizer's first stage, which would put the
  # scan output behind a crossing.
  set last [lindex $order end]
  if {[regexp $place(scan_not_last) [$last getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $order $index]
      if {![regexp $place(scan_not_last) [$candidate getName]]} {
        set order [concat [lreplace $order $index $index] [list $candidate]]
        break
      }
    }
  }

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous

  puts $report "chain $chain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report

# ----------------------------------------------------------------------------
# Scan input tie
# ----------------------------------------------------------------------------

set tie_net [$block findNet scan_tie]
if {$tie_net ne "NULL"} {
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan_stitch: scan inputs left on the tie"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $tie_net
}
