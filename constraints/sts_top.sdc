# ----------------------------------------------------------------------------
# sts_top.sdc : top-level constraints for both modes
# ----------------------------------------------------------------------------

if {![info exists sts_mode]} {
  set sts_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$sts_mode ni {func shift}} {
  error "sts_top.sdc: unknown mode $sts_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period [dict get {func 1111 shift 10000} $sts_mode]
set ring_period 10000
set feed_period [dict get {func 1241 shift 10000} $sts_mode]

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name feed_clk -period $feed_period [get_ports feed_clk]

set_clock_uncertainty -setup [dict get {func 34  shift 300} $sts_mode] [get_clocks core_clk]
set_clock_uncertainty -setup [dict get {func 300 shift 300} $sts_mode] [get_clocks ring_clk]
set_clock_uncertainty -setup [dict get {func 38  shift 300} $sts_mode] [get_clocks feed_clk]
set_clock_uncertainty -hold  8 [get_clocks {core_clk ring_clk feed_clk}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

if {$sts_mode eq "func"} {
  # Function holds scan_en low, so the scan muxes and the clock gates' test pins stay off the paths
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds scan_en high, so only the chains are timed
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The lanes' timing views give their input pins no max transition, so no
# stage repaired a top wire into a lane: the scan_in nets reached the lanes'
# first scan flops at 621 ps of slew (flat timing, run 17). The limit is set
# on the whole design at the kit's cell limit of 320 ps, so that it reaches
# the lanes' pins too.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view, so their arcs take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The sign-off times one corner a session and takes, at that corner, the
# register nearest the clock's mean arrival as the reference of the port
# budgets. With two corners loaded, at_mean_arrival takes the register
# nearest both means at once, which at the stream ports was 42.5 ps later at
# SS than the sign-off's pick (runs record 19), so the flow timed the port
# paths against another clock edge than the sign-off and left a hold miss.
# A session with several corners that names one in sts_reference_corner
# (the top's flow settings name the slow one) takes the register that the
# sign-off takes at that corner, by the sign-off's own rule and tie-break.
# Any other session takes at_mean_arrival's words unchanged.
#
# A flat session (every lane's netlist linked in) sees the lanes' own
# registers, which the sign-off leaves out with the lane as a macro: there
# the mean fell about 95 ps after the top's port registers at SS (flat
# timing on run 29, where the reference became a register of u_lane5), and
# every port path was timed against a later edge than at sign-off. A
# session that sees registers inside a lane takes the mean of the top's own
# registers, and the register nearest it by at_mean_arrival's rule and
# tie-break, so that flat timing holds the ports to the sign-off's budgets.
proc sts_top_registers {pins} {
  set kept {}
  dict for {pin corners} $pins {
    if {![regexp {^u_lane[0-7]/} [sta::get_full_name $pin]]} {
      dict set kept $pin $corners
    }
  }
  return $kept
}

proc sts_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own [sts_top_registers $pins]
  if {[dict size $own] < [dict size $pins] && [dict size $own] > 0} {
    set times {}
    dict for {pin corners} $own {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    set corners [expr {[info exists ::sts_reference_corner] ? [list $::sts_reference_corner] : [dict keys $means]}]
    set ranked {}
    dict for {pin values} $own {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} continue
      set off 0
      foreach corner $corners {
        if {![dict exists $rising $name $corner]} continue
        set off [expr {max($off, abs([dict get $rising $name $corner] - [dict get $means $corner]))}]
      }
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "sts_port_reference: $name reaches no register of the top upright"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts "sts_port_reference: $name from $label, the top's own registers ([format %.1f [sta::time_sta_ui $off]] from their mean)"
    return [list -clock $name -reference_pin $pin]
  }
  if {![info exists ::sts_reference_corner]} {
    return [at_mean_arrival $clock]
  }
  if {![dict size $means] || [dict size $means] == 1} {
    return [at_mean_arrival $clock]
  }
  set corner $::sts_reference_corner
  if {![dict exists $means $corner]} {
    error "sts_port_reference: corner $corner is not among [dict keys $means]"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "sts_port_reference: $name reaches no register upright at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "sts_port_reference: $name from $label at $corner ([format %.1f [sta::time_sta_ui $off]] from the mean)"
  return [list -clock $name -reference_pin $pin]
}

set core_outside [sts_port_reference core_clk]
set ring_outside [sts_port_reference ring_clk]
set feed_outside [sts_port_reference feed_clk]

set command_in    [get_ports {cmd_valid cmd_data[*] evt_valid evt_data[*]}]
set command_out   [get_ports {cmd_ready}]
set release_in    [get_ports {rel_ready}]
set release_out   [get_ports {rel_valid rel_data[*]}]
set ring_in       [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out      [get_ports {ring_out_valid ring_out_data[*]}]
set feed_in       [get_ports {feed_in_tvalid feed_in_tdata[*] feed_in_tkeep[*] feed_in_tlast feed_out_tready}]
set feed_out      [get_ports {feed_in_tready feed_out_tvalid feed_out_tdata[*] feed_out_tkeep[*] feed_out_tlast}]
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set scan_feed_in  [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set scan_feed_out [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set scan_ring_in  [get_ports {scan_in[7]}]
set scan_ring_out [get_ports {scan_out[7]}]

set command_max  [dict get {func 500 shift 4000} $sts_mode]
set release_max  [dict get {func 445 shift 4000} $sts_mode]
set ring_max     4000
set feed_in_max  [dict get {func 620 shift 4000} $sts_mode]
set feed_out_max [dict get {func 560 shift 4000} $sts_mode]

# Scan pins carry no data in function and take half of their chain clock's period there
set scan_core_max [dict get [list func [expr {$core_period / 2}] shift 4000] $sts_mode]
set scan_feed_max [dict get [list func [expr {$feed_period / 2}] shift 4000] $sts_mode]
set scan_ring_max [dict get [list func [expr {$ring_period / 2}] shift 4000] $sts_mode]

# Commands and events (core_clk)
set_input_delay  {*}$core_outside -max $command_max $command_in
set_input_delay  {*}$core_outside -min 0            $command_in
set_output_delay {*}$core_outside -max $command_max $command_out
set_output_delay {*}$core_outside -min 0            $command_out

# Releases (core_clk)
set_input_delay  {*}$core_outside -max $release_max $release_in
set_input_delay  {*}$core_outside -min 0            $release_in
set_output_delay {*}$core_outside -max $release_max $release_out
set_output_delay {*}$core_outside -min 0            $release_out

# Ring (ring_clk)
set_input_delay  {*}$ring_outside -max $ring_max $ring_in
set_input_delay  {*}$ring_outside -min 0         $ring_in
set_output_delay {*}$ring_outside -max $ring_max $ring_out
set_output_delay {*}$ring_outside -min 0         $ring_out

# Stream (feed_clk)
set_input_delay  {*}$feed_outside -max $feed_in_max  $feed_in
set_input_delay  {*}$feed_outside -min 0             $feed_in
set_output_delay {*}$feed_outside -max $feed_out_max $feed_out
set_output_delay {*}$feed_outside -min 0             $feed_out

# Scan chains by clock
set_input_delay  {*}$core_outside -max $scan_core_max $scan_core_in
set_input_delay  {*}$core_outside -min 0              $scan_core_in
set_output_delay {*}$core_outside -max $scan_core_max $scan_core_out
set_output_delay {*}$core_outside -min 0              $scan_core_out
set_input_delay  {*}$feed_outside -max $scan_feed_max $scan_feed_in
set_input_delay  {*}$feed_outside -min 0              $scan_feed_in
set_output_delay {*}$feed_outside -max $scan_feed_max $scan_feed_out
set_output_delay {*}$feed_outside -min 0              $scan_feed_out
set_input_delay  {*}$ring_outside -max $scan_ring_max $scan_ring_in
set_input_delay  {*}$ring_outside -min 0              $scan_ring_in
set_output_delay {*}$ring_outside -max $scan_ring_max $scan_ring_out
set_output_delay {*}$ring_outside -min 0              $scan_ring_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_pins [get_ports {core_rst_n ring_rst_n feed_rst_n}]

# The resets are asynchronous at the pins and enter two-flop synchronizers only, so each is bounded
# to 1 ns from its pin to every first stage instead of being timed against a clock
set_max_delay -ignore_clock_latency -from $reset_pins 1000
# No hold check from the asynchronous reset pins, whose synchronizers absorb any arrival
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Ring handshake (ring_clk and core_clk)
# ----------------------------------------------------------------------------

# A request crosses into core_clk as a held word behind a toggle that passes a two-flop synchronizer,
# so the word and the toggle are bounded to 1 ns, under one core_clk period, and not timed as a transfer
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1000
# No hold check into core_clk, since the word is held until the synchronized toggle has been seen
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The reply returns into ring_clk the same way and keeps the same 1 ns bound
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1000
# No hold check into ring_clk, since the reply word is held until its synchronized toggle has been seen
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
