# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to ASAP7 cells at the slow corner
# ----------------------------------------------------------------------------

yosys -import

source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_SETTINGS)

set top        $design(top)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

set flavour   $synth(flavour)
set map_libs  [lsearch -all -inline $tech(lib,SS) *_${flavour}VT_SS_*]
set flop_lib  [lsearch -inline $map_libs *_SEQ_*]

set dont_use_args {}
foreach pattern $tech(dont_use) {
  lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_liberty -lib -overwrite -setattr liberty_cell {*}$tech(lib,SS) {*}$tech(lib,macros)

set slang_args [list -D SYNTHESIS --keep-hierarchy --top $top]
foreach macro $tech(lib,macros) {
  lappend slang_args --blackboxed-module [file rootname [file tail $macro]]
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)

hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# Units instantiated by the top keep their boundary, so that cells can be
# counted by unit. Everything below them is flattened into the unit.
set units [tee -q -s result.string select -list-mod $top/t:* %M A:blackbox %d]
foreach unit [split [string trim $units] "\n"] {
  if {$unit ne ""} {
    setattr -mod -set keep_hierarchy 1 $unit
  }
}

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Comparators and adders take a Kogge-Stone carry tree. The kit's full adder
# map is left out because FAx1 and HAxp5 are slower than mapped logic.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run :check
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Flop cells are named after the register bits they drive, which keeps the
# names readable for equivalence and for scan.
splitnets -driver
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

setundef -zero

set constraints [file join $result_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$flavour"
puts $channel "set_load 3.898"
close $channel

set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}

# The script maps for least delay with area recovery. No delay target is
# given, because ABC sees neither the memories' clock to output nor wires.
abc -constr $constraints {*}$lib_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tech(tie_high) -locell {*}$tech(tie_low)

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

tee -o [file join $result_dir synth_check.txt] check -mapped
check -assert -mapped

set stat_args {}
foreach lib [concat $tech(lib,SS) $tech(lib,macros)] {
  lappend stat_args -liberty $lib
}
tee -o [file join $result_dir synth_stat.txt] stat {*}$stat_args

write_verilog -noexpr -noattr -nohex -nodec [file join $result_dir synth.v]
