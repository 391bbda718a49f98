# ==============================================================================
# fix_timing.tcl : one corner's timing of the routed level for the swap stage
# ==============================================================================
# The swap stage (flow/fix.sh) mends the last misses of the routed database
# by flavor swaps alone, which keep every outline, pin and wire. It judges
# them as sign-off does: one corner a session, the SDC read after the
# parasitics, so that the port budgets count from the clock arrival of the
# routed tree at that corner. Run T11e's estimator inputs, timed so, gave
# sign-off's slacks to 0.1 ps at SS, TT and FF (-15.3 ps setup at SS), where
# the ECO stage's session with SS and FF loaded read -14.2 ps.
#
# FIX_DB is the routed database, FIX_SPEF its extraction, FIX_SWAPS the swaps
# chosen so far (applied before timing, if the file exists), FIX_CORNER the
# corner, FIX_MODE the mode and FIX_OUT the table written. Each mode has a
# session of its own, since read_sdc adds to what the SDC of the other mode
# set (eco/round_lib.tcl, timing_report). FIX_CELLS, if the file exists, names
# cells (one timer name a line) whose hold slack the table gives. Lines of
# the table, tab-separated:
#   worst   MODE SETUP HOLD
#   reg     MODE INST MASTER LEAF LEAF_MASTER DATA_SETUP DATA_HOLD OUT_SETUP OUT_HOLD
#   chain   MODE INST TAG PIN_HOLD CELL MASTER DELAY
#   path    MODE INST CELL CELL_NAME MASTER HOLD
#   cell    MODE CELL HOLD
#   slew    PIN DRIVER DRIVER_MASTER   (functional mode)
# Slacks are in ps. DATA_* is the worst of a register's data pins, OUT_* the
# worst path through its outputs. A chain line names a cell on the hold path
# of a register's data pin with the least hold slack (TAG hold), while that
# is under FIX_CHAIN_PS, or with the least setup slack (TAG setup), while
# its hold is under FIX_CHAIN_PS or its setup under FIX_PATH_PS in
# functional mode: the buffers and inverters back from the pin while each
# drives that one load alone, so that their delay counts on no other
# endpoint, with the pin's hold slack and the cell's delay on that path (-
# where the path does not show it). A path line names a
# cell of the kit's on the worst setup path of a register whose setup slack
# is under FIX_PATH_PS in functional mode, with the hold slack through the
# cell's outputs; CELL_NAME is the timer's name of it. Instance names are
# otherwise the database's.

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/eco_lib.tcl
set_thread_count $::env(THREADS)
set corner $::env(FIX_CORNER)
set mode $::env(FIX_MODE)
if {$mode ni {func shift}} { error "fix: unknown mode $mode" }
set chain_ps $::env(FIX_CHAIN_PS)
set path_ps $::env(FIX_PATH_PS)
set cell_names {}
if {[file exists $::env(FIX_CELLS)]} {
  set file [open $::env(FIX_CELLS)]
  set cell_names [split [string trim [read $file]] \n]
  close $file
}

read_db $::env(FIX_DB)
set block [ord::get_db_block]
set swaps 0
if {[file exists $::env(FIX_SWAPS)]} { set swaps [apply_swaps $::env(FIX_SWAPS)] }
utl::report "fix: $swaps swaps applied, corner $corner"

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
foreach lib [concat [kit_liberty $corner $cts_flavors] [macro_liberty $design_macros] [block_liberty [string tolower $corner]]] {
  read_liberty $lib
}
set ::clock_tree_built 1

proc db_name {sta_inst} { return [[sta::sta_to_db_inst $sta_inst] getName] }

# A value that is not a number (an unconstrained pin) reads as a large slack
proc slack_of {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} { return 1e9 }
  return $value
}

# Worst hold slack through a cell's outputs
proc output_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [slack_of $pin slack_min])}]
  }
  return $worst
}

# The cell that drives a pin's net, and whether that net has one load
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return "" }
  set loads 0
  set driver ""
  foreach net_pin [get_pins -quiet -of_objects $net] {
    if {[get_property $net_pin direction] eq "output"} { set driver $net_pin } else { incr loads }
  }
  if {[llength [get_ports -quiet -of_objects $net]]} { incr loads }
  return [list $driver $loads]
}

# The buffers and inverters back from a data pin along its hold path while
# each drives that one load alone, with each one's delay on the path
proc write_chain {out mode name tag data_pin pin_hold} {
  set arrivals [dict create]
  set hold_path [lindex [find_timing_paths -to $data_pin -path_delay min] 0]
  if {$hold_path ne ""} {
    foreach point [get_property $hold_path points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
  }
  set pin $data_pin
  for {set depth 0} {$depth < 24} {incr depth} {
    lassign [driver_of $pin] driver loads
    if {$driver eq "" || $loads != 1} { break }
    set inst [get_cells -of_objects $driver]
    set inst_cell [get_property $inst liberty_cell]
    if {![get_property $inst_cell is_buffer] && ![get_property $inst_cell is_inverter]} { break }
    set input [lindex [get_pins -quiet -of_objects $inst -filter "direction == input"] 0]
    if {$input eq ""} { break }
    set delay -
    set from [get_full_name $input]
    set to [get_full_name $driver]
    if {[dict exists $arrivals $from] && [dict exists $arrivals $to]} {
      set delay [format %.2f [expr {[dict get $arrivals $to] - [dict get $arrivals $from]}]]
    }
    puts $out [join [list chain $mode $name $tag [format %.2f $pin_hold] [db_name $inst] [get_property $inst_cell name] $delay] \t]
    set pin $input
  }
}

set out [open $::env(FIX_OUT).tmp w]
set ::SIGNOFF_MODE $mode
# Parasitics, then the SDC, whose port budgets count from the arrival at
# its reading, then the parasitics again for the loads that it sets
read_spef $::env(FIX_SPEF)
read_sdc $::env(SDC_FILE)
read_spef $::env(FIX_SPEF)
puts $out [join [list worst $mode [format %.2f [worst_slack -max]] [format %.2f [worst_slack -min]]] \t]

set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
foreach cell_name $cell_names {
  set inst [get_cells -quiet $cell_name]
  if {[llength $inst] != 1} { error "fix: no cell $cell_name of FIX_CELLS" }
  puts $out [join [list cell $mode [db_name $inst] [format %.2f [output_hold $inst]]] \t]
}
foreach cell [all_registers -cells] {
  set lib_cell [get_property $cell liberty_cell]
  set master [get_property $lib_cell name]
  if {[flavor_of $master] eq ""} { continue }
  set data_setup 1e9
  set data_hold 1e9
  set worst_data ""
  set setup_pin ""
  set setup_pin_hold 1e9
  set data_pins {}
  set clock_pin ""
  set out_setup 1e9
  set out_hold 1e9
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_register_clock]} {
      set clock_pin $pin
    } elseif {$direction eq "input"} {
      lappend data_pins $pin
      set setup [slack_of $pin slack_max]
      set hold [slack_of $pin slack_min]
      if {$setup < $data_setup} { set setup_pin $pin; set setup_pin_hold $hold }
      set data_setup [expr {min($data_setup, $setup)}]
      if {$hold < $data_hold} { set data_hold $hold; set worst_data $pin }
    } elseif {$direction eq "output"} {
      set out_setup [expr {min($out_setup, [slack_of $pin slack_max])}]
      set out_hold [expr {min($out_hold, [slack_of $pin slack_min])}]
    }
  }
  set leaf -
  set leaf_master -
  if {$clock_pin ne ""} {
    lassign [driver_of $clock_pin] driver loads
    if {$driver ne ""} {
      set leaf_inst [get_cells -of_objects $driver]
      set leaf [db_name $leaf_inst]
      set leaf_master [get_property [get_property $leaf_inst liberty_cell] name]
    }
  }
  set name [db_name $cell]
  puts $out [join [list reg $mode $name $master $leaf $leaf_master \
    [format %.2f $data_setup] [format %.2f $data_hold] [format %.2f $out_setup] [format %.2f $out_hold]] \t]

  # The kit's cells on the worst setup path of a register short of setup
  if {$mode eq "func" && $data_setup < $path_ps} {
    set path [lindex [find_timing_paths -to $data_pins -path_delay max] 0]
    set seen {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} { continue }
      set inst [get_cells -of_objects $pin]
      set inst_master [get_property [get_property $inst liberty_cell] name]
      if {[flavor_of $inst_master] eq "" || [dict exists $registers [get_full_name $inst]]} { continue }
      if {[dict exists $seen [get_full_name $inst]]} { continue }
      dict set seen [get_full_name $inst] 1
      puts $out [join [list path $mode $name [db_name $inst] [get_full_name $inst] $inst_master \
        [format %.2f [output_hold $inst]]] \t]
    }
  }

  # The single-load chains of a register: on the hold path of its data pin
  # with the least hold slack (hold), and of the one with the least setup
  # slack (setup), each while that pin is short of hold or of setup
  if {$worst_data ne "" && $data_hold < $chain_ps} {
    write_chain $out $mode $name hold $worst_data $data_hold
  }
  if {$setup_pin ne "" && ($setup_pin_hold < $chain_ps || ($mode eq "func" && $data_setup < $path_ps))} {
    write_chain $out $mode $name setup $setup_pin $setup_pin_hold
  }
}

# Slew misses in functional mode, with their drivers
foreach name [expr {$mode eq "func" ? [slew_violators] : {}}] {
  set pin [report_pin $name]
  if {$pin eq ""} { error "fix: no pin $name of the slew report" }
  lassign [driver_of $pin] driver loads
  if {$driver eq ""} { puts $out [join [list slew $name - -] \t]; continue }
  set inst [get_cells -of_objects $driver]
  puts $out [join [list slew $name [db_name $inst] [get_property [get_property $inst liberty_cell] name]] \t]
}
close $out
file rename -force $::env(FIX_OUT).tmp $::env(FIX_OUT)
