# ==============================================================================
# eco.tcl : timing repair and scan gates on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/netlist_lib.tcl
source $::env(FLOW_DIR)/clock_lib.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)

read_db $out/8_route.odb
read_timing_views $cts_flavors $design_macros
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_flow_rc
set_dont_use $cts_dont_use
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

if {![grt::have_routes]} { error "eco: the routed database has no global routes" }
global_route -start_incremental

set block [ord::get_db_block]
proc cell_count {} { return [llength [[ord::get_db_block] getInsts]] }
set start_cells [cell_count]
set signatures [net_signatures]
set placed [placed_masters]
set masters [instance_masters]
file delete $out/8_eco_swaps.txt

# ------------------------------------------------------------------------------
# Net names
# ------------------------------------------------------------------------------
# A net named as an instance breaks the final netlist for Yosys ("Cannot add
# cell ... a signal with the same name") and its parasitics for sign-off, as
# the macro branch's trunk net did in run L2. Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::report "eco: $renamed nets renamed apart from instances"
write_db $out/8_eco.odb

# ------------------------------------------------------------------------------
# Scan output gates
# ------------------------------------------------------------------------------
# Stitching gates each chain's output. A database stitched before the gates
# existed gets them here, next to the chain's last flop.
# Port buffers may stand between a chain's gate and its port, so the search
# for the gate runs up through buffers.
proc chain_gated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match scan_out_gate* [$inst getName]]} { return 1 }
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set gated 0
for {set bit $scan_first_chain} {$bit < $scan_first_chain + $scan_chains} {incr bit} {
  set port [$block findBTerm "$scan_out_port\[$bit\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco: $scan_out_port\[$bit\] has no driver" }
  if {[chain_gated $net]} { continue }
  incr gated [scan_gate_output $port $net [$driver getInst]]
}
utl::report "eco: $gated scan outputs gated"

# The round times the routed wires as extracted. Extracted in a session with
# both corners loaded, the slow corner's wires kept almost no delay (run T6:
# +451.8 ps on a path that sign-off read at -154.9 ps), so the extraction is
# written out and read back for each corner.
# Repair estimates each net that it adds or changes from placement. Without
# the estimate underneath, new nets had no wire at all and split nets kept
# their old wire (run T8: -4.3 ps here, -133.4 ps at sign-off).
define_process_corner -ext_model_index 0 X
proc routed_parasitics {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::out/8_eco.spef
  estimate_parasitics -placement
  foreach corner {ss ff} { read_spef -corner $corner $::out/8_eco.spef }
}

# ------------------------------------------------------------------------------
# Late repeater chains
# ------------------------------------------------------------------------------
# The tree stage shortened the chains whose port registers came out late with
# placement parasitics. Extracted after routing, a chain still more than
# eco_chain_late_ps behind the mean gets faster repeaters of the same outline
# (clock_lib.tcl), which leaves its wires as routed.
if {[info exists eco_chain_late_ps]} {
  routed_parasitics
  set chain_swaps [speed_late_chains eco $eco_chain_late_ps $eco_chain_skipped_ports]
  utl::report "eco: $chain_swaps chain repeaters swapped to SLVT"
  set register_swaps [speed_late_registers eco $eco_chain_late_ps $eco_chain_skipped_ports]
  utl::report "eco: $register_swaps clock cells of late port registers swapped to SLVT"
}
# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------
# scan_en is constant in both modes and the scan inputs in functional mode,
# and repair skips a constant net
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
if {[info exists repair_case_free_pins]} {
  unset_case_analysis [get_pins $repair_case_free_pins]
}
routed_parasitics
# Slew misses go to a faster flavor of their driver first, which keeps the
# wires (eco_lib.tcl), and to repair_design only where that is not enough
set slew_swaps [repair_slew_by_vt eco 3]
# A swap made through the database leaves the estimator's parasitics
# inconsistent (EST-0104 in repair_design), so the wires are read again
if {$slew_swaps} { routed_parasitics }
# The SDC's limits only: the level's tighter slew target for its data nets
# (repair_max_slew_ps) is met before routing, with the router's estimates.
# Held to it again here, run T10's top buffered 784 routed nets (1,514
# buffers), each of which costs the round a route. A level may keep a margin
# on the limits (eco_slew_margin, percent), since the nets that repair adds
# are timed from placement estimates until they are routed.
repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
read_sdc $::env(SDC_FILE)

# A level repairs timing here only where its settings ask for it
# (eco_repair_timing for setup and hold, eco_repair_hold for hold alone).
# Run L1's lane, timed with the in-session extraction, read a hold miss of
# 38.9 ps where sign-off read +3.0 ps.
# Each repair swaps flavors first (eco_lib.tcl), which changes no wire, and
# adds or resizes cells only for the misses that the swaps leave.
set repair_setup [expr {[info exists eco_repair_timing] && $eco_repair_timing}]
set repair_hold [expr {$repair_setup || ([info exists eco_repair_hold] && $eco_repair_hold)}]
if {$repair_setup} {
  routed_parasitics
  set worst [worst_slack_ps ss max]
  # Hold buffers beyond need come out of paths that miss setup first, as at
  # the tree stage and global route, now timed on the routed wires: run
  # T11's routed estimator inputs missed setup at sign-off by up to 37.5 ps
  # with up to 34.8 ps of hold slack at FF, since global route had timed the
  # estimator's rib, on M6 and M7, slower than it routed. A level keeps
  # eco_trim_keep_ps of hold there; the hold repair below mends any pin
  # that the trim took under the margin. The trim comes before the flavor
  # swaps of the registers, which would spend the same hold slack for less
  # setup.
  if {$worst < 0.0 && [info exists eco_trim_keep_ps]} {
    set trim_step $cts_hold_trim_step_ps
    if {[info exists eco_trim_step_ps]} { set trim_step $eco_trim_step_ps }
    set trimmed [trim_hold_buffers eco routed_parasitics 0.0 $eco_trim_keep_ps $trim_step 3]
    # The nets that took the buffers' loads get their global routes before
    # repair changes them again: their old routes miss the new pins, and
    # repair_timing stopped on one with GRT-0703 (run T11g)
    if {$trimmed} {
      global_route -end_incremental
      global_route -start_incremental
      routed_parasitics
    }
    set worst [worst_slack_ps ss max]
    utl::report [format "eco: %d hold buffers taken out of paths short of setup, setup at SS %.1f ps" $trimmed $worst]
  }
  set setup_swaps [repair_setup_by_vt eco $cts_setup_margin $cts_hold_margin 3]
  if {$setup_swaps} { routed_parasitics }
  set worst [worst_slack_ps ss max]
  utl::report [format "eco: setup at SS after %d flavor swaps %.1f ps" $setup_swaps $worst]
  # A level may repair with a margin of its own here (eco_setup_margin).
  # The global routes are brought up to date first: run R3's top stopped
  # here with GRT-0703 (a route that misses its pin) in the first move.
  if {$worst < 0.0} {
    global_route -end_incremental
    global_route -start_incremental
    routed_parasitics
    repair_timing -setup -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : $cts_setup_margin}]
  }
}
if {$repair_hold} {
  foreach mode {func shift} {
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
    }
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SDC_FILE)
    routed_parasitics
    repair_hold_routed $mode $cts_hold_margin $cts_hold_buffer_percent routed_parasitics
  }
  unset_case_analysis [get_ports $scan_enable_port]
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC_FILE)
}
utl::report "eco: [flavor_swaps $masters] cells changed flavor in place"

# ------------------------------------------------------------------------------
# A round that changed nothing
# ------------------------------------------------------------------------------
# keeps the routed wires: flavor swaps leave every pin where it was. Its
# database is the one written above, before any extraction, with the swaps
# applied by flow/eco_swaps.tcl. Run L2
# went on through the placement and route steps below with nothing changed,
# and its final database broke corner spacing more than 6,000 times where the
# detailed route had ended with none.
set changed_nets [llength [changed_nets $signatures]]
if {[cell_count] == $start_cells && !$changed_nets} {
  set swaps [write_swaps $masters $out/8_eco_swaps.txt]
  utl::report "eco: no net changed, the routed wires are kept; $swaps flavor swaps listed for eco_swaps.tcl"
  exit
}
# What sends the round on to route, so that a round meant to keep the wires
# shows its cause (run T11's trial with flavor swaps only went on to route
# with no changed net counted)
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { lappend added [$inst getName] }
}
set removed 0
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
utl::report [format "eco: %d routed nets changed, %d cells added (%s), %d removed, %d cells before" \
  $changed_nets [llength $added] [join [lrange $added 0 9] " "] $removed $start_cells]

# ------------------------------------------------------------------------------
# Legalize and route the changed nets
# ------------------------------------------------------------------------------
legalize_changed $placed

# The changed nets take resistance-aware layers as at the route stage. Without
# them the readback nets across the column went back to M3 in run T8.
set route_options {}
if {[info exists route_critical_percent]} {
  lappend route_options -resistance_aware -critical_nets_percentage $route_critical_percent
}
set rounds [route_changed $signatures $out/8_eco $route_end_iteration $route_options]
utl::report "eco: detailed route ended in round $rounds"
repair_antennas_routed $out/8_eco $route_antenna_rounds $route_antenna_margin $route_end_iteration
utl::report "eco: [expr {[cell_count] - $start_cells}] cells added, $start_cells before"
write_db $out/8_eco.odb
