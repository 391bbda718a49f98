# ==============================================================================
# clock_lib.tcl : late repeater chains of the register tree, Vt swaps
# ==============================================================================
# Shared by the tree stage (cts.tcl), which shortens late chains before
# routing, and the ECO stage (eco.tcl), which only swaps the flavor of cells
# on the routed database. The kit's R, L and SL flavors of a cell have the
# same outline and pins (their LEF differs only in the implant layers), so a
# swap leaves every wire in place. The flavor procedures are in eco_lib.tcl,
# and net_sinks and reached_pins in netlist_lib.tcl.

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------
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

# The chain's repeaters from its head, as far as the chain has one branch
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
# A clock gate passes the clock on to its own subtree. Its registers count as
# behind the chain that feeds the gate: in run R3 the gated subtrees of the
# lane's output and staging registers hung on repeater chains that the tree
# stage did not see, and their port registers came out up to 106 ps behind
# the mean at SS, against the port skew limit of 52.5 ps.
proc clock_passes {inst} { return [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] }
proc registers_behind {net} {
  set found {}
  foreach iterm [reached_pins $net clock_passes] {
    if {[$iterm isClocked]} { lappend found [[$iterm getInst] getName] }
  }
  return $found
}

# Clock pins of the port registers, and their names. A port register is one
# on a path from or to a port through any logic, as sign-off counts them, and
# the first flops of the scan chains count too: run R3's latest port
# register at sign-off was a chain's first flop (u_store/faulty[187], 118 ps
# behind the mean), which the buffers-only walk had left out.
proc port_clock_pins {skipped} {
  set pins {}
  set names [dict create]
  set included {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [regsub {\[\d+\]$} [$bterm getName] {}]
    if {$name ni $skipped && $name ni $included} { lappend included $name }
  }
  foreach inst [port_cone_registers $included 64] {
    # A clock gate in the cone of an enable is not a port register
    if {[string match ICG* [[$inst getMaster] getName]]} { continue }
    set iterm [clock_pin $inst]
    if {$iterm ne "NULL"} {
      lappend pins $iterm
      dict set names [$inst getName] 1
    }
  }
  return [list $pins $names]
}

proc port_skew_report {prefix port_clocks label} {
  set values {}
  foreach iterm $port_clocks {
    set value [late_arrival $iterm]
    if {$value ne ""} { lappend values $value }
  }
  set mean [mean_of $values]
  utl::report [format "%s: port registers %s, clock arrival at SS %.1f to %.1f ps, mean %.1f ps, latest %.1f ps over the mean" \
    $prefix $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
  return $mean
}

# Heads of the repeater chains
proc chain_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![chain_repeater $inst]} { continue }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![chain_repeater [$driver getInst]]} { lappend heads $inst }
  }
  return $heads
}

# Late arrivals of the port registers behind a chain
proc chain_port_arrivals {chain port_names} {
  set block [ord::get_db_block]
  set values {}
  foreach name [registers_behind [[[lindex $chain end] findITerm Y] getNet]] {
    if {![dict exists $port_names $name]} { continue }
    set value [late_arrival [clock_pin [$block findInst $name]]]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

# ------------------------------------------------------------------------------
# Late repeater chains, shortened before routing
# ------------------------------------------------------------------------------
# The clock slew repair after the tree hangs far leaf groups on chains of
# repeaters, which the tree builder never balanced. In run L4 three repeaters
# put 17 port registers 85 ps behind the port registers' mean at SS, against
# the port skew limit of 52.5 ps. A chain whose port registers come out more
# than late_ps behind that mean is shortened until the delay that it drops
# covers the excess: first its last repeater goes, where the one before it
# stands within 1.25 steps of the slew repair of every sink, and then its
# head moves up the tree one buffer at a time, two at most. The caller gives
# the parasitics; the tree stage calls this before its timing repair, so that
# hold is repaired on the shortened chains.
proc shorten_late_chains {prefix late_ps skipped step_um} {
  set block [ord::get_db_block]
  lassign [port_clock_pins $skipped] port_clocks port_names
  utl::report "$prefix: [llength $port_clocks] port registers"
  set mean [port_skew_report $prefix $port_clocks before]
  set limit [ord::microns_to_dbu [expr {1.25 * $step_um}]]
  set shortened 0
  foreach head [chain_heads] {
    set chain [chain_of $head]
    set tail [lindex $chain end]
    set values [chain_port_arrivals $chain $port_names]
    if {![llength $values]} { continue }
    set excess [expr {[tcl::mathfunc::max {*}$values] - $mean - $late_ps}]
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
    incr shortened
    utl::report [format "%s: chain from %s, %d repeaters, %d port registers up to %.1f ps over the mean at SS, %.1f ps dropped: %s" \
      $prefix [$head getName] [llength $chain] [llength $values] [expr {$excess + $late_ps}] $gained [join $moves ", "]]
  }
  return $shortened
}

# ------------------------------------------------------------------------------
# Late repeater chains, sped up on the routed database
# ------------------------------------------------------------------------------
# A chain whose port registers still come out more than late_ps behind the
# mean, as extracted after routing, gets faster repeaters of the same outline
# (flavor SL) from its tail up, until the excess is covered or the chain has
# no slower repeater left. No wire changes.
proc speed_late_chains {prefix late_ps skipped} {
  lassign [port_clock_pins $skipped] port_clocks port_names
  set mean [port_skew_report $prefix $port_clocks "after routing"]
  set swapped 0
  foreach head [chain_heads] {
    set chain [chain_of $head]
    set values [chain_port_arrivals $chain $port_names]
    if {![llength $values]} { continue }
    set start [tcl::mathfunc::max {*}$values]
    set latest $start
    set moves {}
    foreach inst [lreverse $chain] {
      if {$latest - $mean <= $late_ps} { break }
      set master [[$inst getMaster] getName]
      if {[flavor_of $master] eq "SL"} { continue }
      set faster [flavor_master $master SL]
      if {$faster eq "NULL"} { continue }
      $inst swapMaster $faster
      lappend moves "[$inst getName] to [$faster getName]"
      incr swapped
      set latest [tcl::mathfunc::max {*}[chain_port_arrivals $chain $port_names]]
    }
    if {[llength $moves]} {
      utl::report [format "%s: chain from %s, port registers %.1f ps over the mean at SS, %.1f ps after: %s" \
        $prefix [$head getName] [expr {$start - $mean}] [expr {$latest - $mean}] [join $moves ", "]]
    }
  }
  port_skew_report $prefix $port_clocks "after the swaps"
  return $swapped
}

# ------------------------------------------------------------------------------
# Late port registers, sped up on the routed database
# ------------------------------------------------------------------------------
# A port register still more than late_ps behind the mean after the chains'
# swaps gets faster buffers and gates (flavor SL) on its own clock path,
# from its leaf up, as long as the port registers behind each cell lie on
# average more than half of late_ps behind the mean, so that a cell that
# serves registers on the mean keeps its flavor. No wire changes.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
proc speed_late_registers {prefix late_ps skipped} {
  lassign [port_clock_pins $skipped] port_clocks port_names
  set block [ord::get_db_block]
  set swapped 0
  set moves {}
  set order {}
  foreach iterm $port_clocks {
    set value [late_arrival $iterm]
    if {$value ne ""} { lappend order [list $value $iterm] }
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set iterm [lindex $entry 1]
    set mean [mean_of [lmap pin $port_clocks {late_arrival $pin}]]
    if {[late_arrival $iterm] - $mean <= $late_ps} { continue }
    set net [$iterm getNet]
    while {$net ne "NULL" && [late_arrival $iterm] - $mean > $late_ps} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { break }
      set inst [$driver getInst]
      if {![clock_passes $inst]} { break }
      set behind {}
      foreach name [registers_behind $net] {
        if {[dict exists $port_names $name]} { lappend behind [late_arrival [clock_pin [$block findInst $name]]] }
      }
      if {![llength $behind] || [mean_of $behind] - $mean <= $late_ps / 2.0} { break }
      set master [[$inst getMaster] getName]
      if {[flavor_of $master] ne "SL"} {
        set faster [flavor_master $master SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          lappend moves "[$inst getName] to [$faster getName]"
          incr swapped
        }
      }
      set input [clock_input $inst]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  if {[llength $moves]} { utl::report "$prefix: late port registers' clock cells to SLVT: [join $moves {, }]" }
  port_skew_report $prefix $port_clocks "after the late registers"
  return $swapped
}
