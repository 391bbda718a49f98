# ==============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ==============================================================================

yosys -import
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)

# ------------------------------------------------------------------------------
# Read cells and RTL
# ------------------------------------------------------------------------------
set cell_libs [kit_liberty SS $synth_flavors]
set macro_libs [macro_liberty $design_macros]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top]
foreach module $synth_blackboxes { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design_top

# ------------------------------------------------------------------------------
# Generic synthesis, flat inside the level
# ------------------------------------------------------------------------------
synth -top $design_top -run :coarse
yosys proc
flatten -separator /
synth -top $design_top -noabc -run coarse:check
chformal -remove
delete t:\$print

# ------------------------------------------------------------------------------
# Clock gates and register names
# ------------------------------------------------------------------------------
# A level without clock gates sets synth_gate_min_flops to 0
if {$synth_gate_min_flops > 0} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_gate_min_flops
}
splitnets
yosys rename -wire
opt -purge

# ------------------------------------------------------------------------------
# Technology mapping
# ------------------------------------------------------------------------------
set dont_use {}
foreach pattern $synth_dont_use { lappend dont_use -dont_use $pattern }

set first_flavor [lindex $synth_flavors 0]
dfflibmap -liberty [kit_seq_liberty SS $first_flavor] {*}$dont_use
opt
setundef -zero

# The delay script of the stock flow (its area option) closes better at this size.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$first_flavor"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $cell_libs { lappend lib_args -liberty $lib }
abc -D $synth_period_ps -constr $constraints {*}$lib_args {*}$dont_use \
  -script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

splitnets
opt_clean -purge

# Black-box instances keep the RTL's parameters, which the timer's netlist reader refuses
foreach module $synth_blackboxes {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] { lappend names $name }
  foreach name [lsort -unique $names] { setparam -unset $name t:$module }
}
hilomap -hicell TIEHIx1_ASAP7_75t_$first_flavor H -locell TIELOx1_ASAP7_75t_$first_flavor L
insbuf -buf BUFx2_ASAP7_75t_$first_flavor A Y

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------
tee -o $out/synth_check.rpt check -assert -mapped
tee -o $out/synth_stat.rpt stat {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noexpr -nohex -nodec $out/1_synth.v
