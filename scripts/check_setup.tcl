# ----------------------------------------------------------------------------
# check_setup.tcl : constraints, macros and supplies of a placed level
# ----------------------------------------------------------------------------
# Usage: TECH_DIR=... FLOW_SETTINGS=... RESULT_DIR=... SDC_FILE=... THREADS=...
#        DATABASE=NAME openroad -exit scripts/check_setup.tcl

source [file join [file dirname [info script]] .. flow load.tcl]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

load_database $::env(DATABASE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

load_constraints
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set read_log [sta::redirect_string_end]
puts -nonewline $read_log
foreach line [split $read_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraint: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "check_setup: $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$macro getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins unconnected"
}

if {$failures > 0} {
  puts "SETUP CHECK FAIL ($failures)"
  exit 1
}
puts "SETUP CHECK PASS"
