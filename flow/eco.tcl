# ==============================================================================
# eco.tcl : timing repair and scan gates on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/netlist_lib.tcl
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
# The clock slew repair after the tree (cts.tcl) hangs far leaf groups on
# chains of repeaters, which the tree builder never balanced. In run L4 three
# repeaters put 17 port registers 85 ps behind the port registers' mean at SS,
# against the port skew limit of 52.5 ps. A chain whose port registers come
# out more than eco_chain_late_ps behind that mean is shortened until the
# delay that it drops covers the excess: first its last repeater goes, where
# the one before it stands within 1.25 steps of the slew repair of every
# sink, and then its head moves up the tree one buffer at a time, two at most.
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc chain_repeater {inst} { return [string match clk_repeater* [$inst getName]] }
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} { return $iterm }
  }
  return NULL
}

proc late_arrival {iterm} {
  set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  return [expr {$value eq "" ? "" : $value}]
}
proc output_arrival {inst} { return [late_arrival [$inst findITerm Y]] }
proc input_arrival {inst} { return [late_arrival [$inst findITerm A]] }
proc mean_of {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The chain's tail and the port registers behind it
proc chain_of {head} {
  set chain [list $head]
  while {1} {
    set next {}
    foreach iterm [net_sinks [[[lindex $chain end] findITerm Y] getNet]] {
      if {[chain_repeater [$iterm getInst]]} { lappend next [$iterm getInst] }
    }
    if {[llength $next] != 1} { break }
    lappend chain [lindex $next 0]
  }
  return $chain
}
proc clock_buffer {inst} { return [string match BUF* [[$inst getMaster] getName]] }
proc registers_behind {net} {
  set found {}
  foreach iterm [reached_pins $net clock_buffer] {
    if {[$iterm isClocked]} { lappend found [[$iterm getInst] getName] }
  }
  return $found
}

proc port_skew_report {port_clocks label} {
  set values {}
  foreach iterm $port_clocks {
    set value [late_arrival $iterm]
    if {$value ne ""} { lappend values $value }
  }
  set mean [mean_of $values]
  utl::report [format "eco: port registers %s, clock arrival at SS %.1f to %.1f ps, mean %.1f ps" \
    $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  return $mean
}

if {[info exists eco_chain_late_ps]} {
  routed_parasitics
  set port_clocks {}
  set port_names [dict create]
  foreach inst [port_registers $eco_chain_skipped_ports] {
    set iterm [clock_pin $inst]
    if {$iterm ne "NULL"} {
      lappend port_clocks $iterm
      dict set port_names [$inst getName] 1
    }
  }
  utl::report "eco: [llength $port_clocks] port registers"
  set mean [port_skew_report $port_clocks before]
  set limit [ord::microns_to_dbu [expr {1.25 * $cts_slew_step_um}]]
  set heads {}
  foreach inst [$block getInsts] {
    if {![chain_repeater $inst]} { continue }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![chain_repeater [$driver getInst]]} { lappend heads $inst }
  }
  foreach head $heads {
    set chain [chain_of $head]
    set tail [lindex $chain end]
    set values {}
    foreach name [registers_behind [[$tail findITerm Y] getNet]] {
      if {![dict exists $port_names $name]} { continue }
      set value [late_arrival [clock_pin [$block findInst $name]]]
      if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { continue }
    set excess [expr {[tcl::mathfunc::max {*}$values] - $mean - $eco_chain_late_ps}]
    if {$excess <= 0} { continue }
    set moves {}
    set gained 0.0
    if {[llength $chain] > 1} {
      lassign [iterm_center [[lindex $chain end-1] findITerm Y]] x y
      set near 1
      foreach iterm [net_sinks [[$tail findITerm Y] getNet]] {
        lassign [iterm_center $iterm] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) > $limit} { set near 0 }
      }
      if {$near} {
        set gained [expr {[output_arrival $tail] - [input_arrival $tail]}]
        set input [[$tail findITerm A] getNet]
        set output [[$tail findITerm Y] getNet]
        foreach iterm [net_sinks $output] {
          $iterm disconnect
          $iterm connect $input
        }
        lappend moves "[$tail getName] removed"
        odb::dbInst_destroy $tail
        odb::dbNet_destroy $output
      }
    }
    for {set level 1} {$level <= 2 && $gained < $excess} {incr level} {
      set upper [[[$head findITerm A] getNet] getFirstOutput]
      if {$upper eq "NULL"} { break }
      set upper_inst [$upper getInst]
      if {![string match BUF* [[$upper_inst getMaster] getName]]} { break }
      set gained [expr {$gained + [output_arrival $upper_inst] - [input_arrival $upper_inst]}]
      set upper_net [[$upper_inst findITerm A] getNet]
      [$head findITerm A] disconnect
      [$head findITerm A] connect $upper_net
      lappend moves "head on [$upper_net getName]"
    }
    utl::report [format "eco: chain from %s, %d repeaters, %d port registers up to %.1f ps over the mean at SS, %.1f ps dropped: %s" \
      [$head getName] [llength $chain] [llength $values] [expr {$excess + $eco_chain_late_ps}] $gained [join $moves ", "]]
  }
}

# ------------------------------------------------------------------------------
# Electrical and timing repair
# ------------------------------------------------------------------------------
# scan_en is constant in both modes and the scan inputs in functional mode,
# and repair skips a constant net
unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
if {[info exists eco_case_free_pins]} {
  unset_case_analysis [get_pins $eco_case_free_pins]
}
routed_parasitics
# A level's own slew target for its data nets, tighter than the SDC's limit
if {[info exists repair_max_slew_ps]} { set_max_transition $repair_max_slew_ps [current_design] }
repair_design
read_sdc $::env(SDC_FILE)

# A level repairs timing here only where its settings ask for it
# (eco_repair_timing for setup and hold, eco_repair_hold for hold alone).
# Run L1's lane, timed with the in-session extraction, read a hold miss of
# 38.9 ps where sign-off read +3.0 ps.
set repair_setup [expr {[info exists eco_repair_timing] && $eco_repair_timing}]
set repair_hold [expr {$repair_setup || ([info exists eco_repair_hold] && $eco_repair_hold)}]
if {$repair_setup} {
  routed_parasitics
  repair_timing -setup -setup_margin $cts_setup_margin
}
if {$repair_hold} {
  routed_parasitics
  unset_dont_use $cts_hold_cells
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  unset_case_analysis [get_ports [list $scan_enable_port $scan_in_port*]]
  set ::SIGNOFF_MODE shift
  read_sdc $::env(SDC_FILE)
  routed_parasitics
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  unset_case_analysis [get_ports $scan_enable_port]
  set ::SIGNOFF_MODE func
  read_sdc $::env(SDC_FILE)
  set_dont_use $cts_hold_cells
}

# ------------------------------------------------------------------------------
# A round that changed nothing
# ------------------------------------------------------------------------------
# keeps the routed database as written above. Run L2 went on through the
# placement and route steps below with nothing changed,
# and its final database broke corner spacing more than 6,000 times where the
# detailed route had ended with none.
set changed_nets [llength [changed_nets $signatures]]
if {[cell_count] == $start_cells && !$changed_nets} {
  utl::report "eco: nothing changed, the routed database is kept"
  exit
}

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
