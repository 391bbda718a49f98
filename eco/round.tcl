# ==============================================================================
# round.tcl : one timing ECO round on a routed level
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source [file dirname [info script]]/round_lib.tcl
set_thread_count $::env(THREADS)
set out $::env(BUILD_DIR)
set round $::env(ECO_ROUND)
set prefix $out/eco_$round
set detail_route [expr {![info exists ::env(ECO_DETAIL_ROUTE)] || $::env(ECO_DETAIL_ROUTE) ne "0"}]

# The SDC sets global variables of its own (budget, period, setup_margin), so
# the round's names stay clear of them
read_db $out/eco_[expr {$round - 1}].odb
set block [ord::get_db_block]
read_timing_views $cts_flavors $design_macros
set ::clock_tree_built 1
read_mode func
set_flow_rc
set_dont_use $cts_dont_use
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# ------------------------------------------------------------------------------
# Fill and global routes
# ------------------------------------------------------------------------------
# The base is read with its fill, which would leave no room to legalize. The
# finish step fills the gaps again, and sign-off does not count fill among
# the changed cells.
remove_fillers
if {![grt::have_routes]} { error "eco: [file tail $out]/eco_[expr {$round - 1}].odb has no global routes" }
global_route -start_incremental

# ------------------------------------------------------------------------------
# Instances before the round
# ------------------------------------------------------------------------------
# The first round keeps the base's instances, against which every round counts
set round_cells [cell_inventory]
if {$round == 1} { write_inventory $round_cells $out/eco_base_cells.csv }
set base_cells [read_inventory $out/eco_base_cells.csv]
set base_count [counted_cells $base_cells]
set change_pct [expr {[info exists ::env(ECO_CHANGE_PCT)] ? min(3.0, $::env(ECO_CHANGE_PCT)) : 3.0}]
set change_budget [expr {int(floor($change_pct / 100.0 * $base_count))}]
utl::report "eco: round $round, base of $base_count instances, at most $change_budget changes in all rounds ($change_pct%)"

set signatures [net_signatures]
set placed [placed_masters]
set masters [instance_masters]
file delete ${prefix}_swaps.txt
step_done setup

# ------------------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------------------
eco_parasitics ${prefix}_work.spef
# Functional mode only: the setup repair below reads it (round_lib.tcl)
set timing_before [timing_report "before round $round" 0]
utl::report [format "eco: SLVT %.1f%% of standard cells before round %d" [slvt_share] $round]
step_done timing_before

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
# Vt swaps first, which keep every cell's outline and pins and so every
# wire. Sizing and then buffering only where a miss remains after them. Pin
# swaps and gate cloning change connections, so neither is used.
set swaps_only [expr {[info exists ::env(ECO_SWAPS_ONLY)] && $::env(ECO_SWAPS_ONLY) eq "1"}]
# The swaps pass over clocked cells and clock nets (eco_lib.tcl), so a round
# of swaps alone leaves the tree as it is without freezing it. Frozen, the
# top's setup read -5,125.4 ps at SS where it had read -28.2 ps just before
# (ECO trial on run T11h), so its swaps were chosen on wrong slacks.
set clock_marks {}
if {!$swaps_only} { set clock_marks [freeze_clock_tree] }
set repair_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 10.0}]
set instances_before [llength [$block getInsts]]
# ECO_SWAPS_ONLY=1 keeps the round to flavor swaps of the data-path cells and
# registers (eco_lib.tcl), which change no outline and so no wire: the round
# needs no route, and the base flow's swap stage (flow/fix.sh) then mends
# what is left at sign-off's corners. repair_timing -sequence vt_swap sized
# cells up as well (run T11), which the router must then reach again.
if {$swaps_only} {
  set swapped [repair_setup_by_vt eco $repair_margin $cts_hold_margin 4]
  utl::report "eco: $swapped cells one or two flavors faster for setup"
} else {
  repair_timing -setup -setup_margin $repair_margin -sequence vt_swap
}
set worst [worst_slack_ps ss max]
utl::report [format "eco: setup at SS after the flavor swaps %.1f ps" $worst]
step_done setup_vt_swap
if {$worst < 0.0 && !$swaps_only} {
  repair_timing -setup -setup_margin $repair_margin -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  step_done setup_sizing
  repair_timing -setup -setup_margin $repair_margin -skip_pin_swap -skip_gate_cloning
  step_done setup_buffering
}

# ------------------------------------------------------------------------------
# Hold repair at FF
# ------------------------------------------------------------------------------
# Only where hold fails in either mode. A resized cell leaves the extraction
# valid, while a new buffer splits a routed net.
if {[llength [$block getInsts]] != $instances_before} { eco_parasitics ${prefix}_work.spef }
foreach mode {func shift} {
  if {$mode ne $::SIGNOFF_MODE} { read_mode $mode }
  lassign [slack_summary ff min] hold
  utl::report [format "eco: hold at FF in %s mode after setup repair %.1f ps" $mode $hold]
  if {$hold < 0.0 && $swaps_only} {
    set swapped [repair_hold_by_vt eco ff $cts_hold_margin $repair_margin 3]
    utl::report "eco: $swapped cells one flavor slower for hold in $mode mode"
  } elseif {$hold < 0.0} {
    repair_hold_routed $mode $cts_hold_margin $cts_hold_buffer_percent [list eco_parasitics ${prefix}_work.spef]
    eco_parasitics ${prefix}_work.spef
  }
}
# Functional mode read after shift mode keeps shift mode's port budgets
# (round_lib.tcl, timing_report); what follows reads timing only for the
# route's critical nets
read_mode func
step_done hold

# ------------------------------------------------------------------------------
# Legalize new and resized cells
# ------------------------------------------------------------------------------
legalize_changed $placed
step_done legalize

# The touched instances against the round's start and the base, logged and
# held to the budget
proc log_touched {label} {
  global round_cells base_cells round prefix change_budget change_pct base_count
  global rows counts total_rows total_counts
  set cells [cell_inventory]
  lassign [touched_cells $round_cells $cells] rows counts
  lassign [touched_cells $base_cells $cells] total_rows total_counts
  write_touched $rows $round ${prefix}_touched.csv
  utl::report "eco: round $round $label touched [llength $rows] instances ([counts_text $counts]), [dict get $counts changes] changes"
  utl::report "eco: all rounds [llength $total_rows] instances, [dict get $total_counts changes] changes of at most $change_budget"
  if {[dict get $total_counts changes] > $change_budget} {
    error "eco: [dict get $total_counts changes] changes after $label, over the budget of $change_budget ($change_pct% of $base_count instances)"
  }
}
log_touched repair
utl::report [format "eco: SLVT %.1f%% of standard cells after repair" [slvt_share]]

# ------------------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------------------
# Resistance-aware layers for the critical nets as at the level's route stage
set route_options {}
if {[info exists route_critical_percent]} {
  lappend route_options -resistance_aware -critical_nets_percentage $route_critical_percent
}
release_clock_tree $clock_marks

# Without detailed routing the round ends after its global route, and its
# database is left for inspection
if {!$detail_route} {
  set changed [changed_nets $signatures]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt {*}$route_options
  utl::report "eco: [llength $changed] nets changed"
  step_done global_route
  write_round $round $rows $counts $total_rows $total_counts $change_budget $timing_before ${prefix}_round.csv
  write_db ${prefix}_groute.odb
  file delete ${prefix}_work.spef
  utl::report "eco: stopped before detailed route (ECO_DETAIL_ROUTE=0), [file tail $prefix]_groute.odb written"
  exit 1
}

# A round of flavor swaps alone changes no net, and keeps every wire
set routed [expr {[llength [changed_nets $signatures]] || [llength [$block getInsts]] != $instances_before}]
if {$routed} {
  set route_rounds [route_changed $signatures $prefix $route_end_iteration $route_options]
  utl::report "eco: detailed route ended in round $route_rounds"
  step_done route
  repair_antennas_routed $prefix $route_antenna_rounds $route_antenna_margin $route_end_iteration
  step_done antennas
} else {
  utl::report "eco: no net changed, the routed wires are kept"
}

# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------
# Written again, since antenna repair may add diodes
log_touched routing
write_round $round $rows $counts $total_rows $total_counts $change_budget $timing_before ${prefix}_round.csv
# Routed again, the database has the router's new patches. Otherwise the
# swaps are applied to the previous round's database by eco_swaps.tcl,
# since this session has extracted the wires and would drop the patches.
if {$routed} {
  write_db $prefix.odb
} else {
  utl::report "eco: [write_swaps $masters ${prefix}_swaps.txt] flavor swaps listed for eco_swaps.tcl"
}
file delete ${prefix}_work.spef
