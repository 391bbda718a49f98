# ==============================================================================
# check_flow.tcl : constraints, macros and supplies of a checkpoint
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)

set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set failures 0

proc fail {what text} {
  puts "check $::mode $what: FAIL $text"
  incr ::failures
}

read_db $::env(CHECK_ODB)
read_timing_views $place_flavors $design_macros
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SDC names
# ------------------------------------------------------------------------------
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched 0
foreach line [split $sdc_log \n] {
  if {[regexp {not found|no valid objects} $line]} {
    fail sdc $line
    incr unmatched
  }
}
puts "check $mode sdc: $unmatched unmatched names"

# ------------------------------------------------------------------------------
# Unconstrained endpoints and setup problems
# ------------------------------------------------------------------------------
set_flow_rc
estimate_parasitics -placement

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode every register behind a gate would read as unclocked. The gates'
# SE pins are held at 0 here, which lets the gated clocks through.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

utl::teeStringBegin
check_setup -verbose
report_checks -unconstrained -format end -group_path_count 20 -path_delay max
set setup_log [utl::teeStringEnd]
set setup_lines 0
foreach line [split $setup_log \n] {
  if {[regexp {^\s*$|^No paths found|^max_delay/setup group|^\s*Required|^Endpoint|^-+$} $line]} continue
  if {[regexp {unconstrained|Warning|no clock|[Uu]nclocked|loop} $line]} {
    fail constrained $line
    incr setup_lines
  }
}
puts "check $mode constrained: $setup_lines findings"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail macros "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail macros "$name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check $mode macros: [llength $macros] macros checked"

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_pins
      if {$open_pins <= 10} { fail supply "[$inst getName]/[[$pin getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$open_pins > 10} { fail supply "$open_pins supply pins in all are not on a supply net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} { fail supply "$net fails check_power_grid" }
}
puts "check $mode supply: $open_pins open supply pins"

if {$failures} {
  puts "check $mode: $failures failures"
  exit 1
}
puts "check $mode: clean"
