# ==============================================================================
# netlist_lib.tcl : netlist walks shared by the tree and the ECO round
# ==============================================================================

proc passes_through {inst} { return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] }
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# Pins that a net reaches forward through the cells that pass it on
proc reached_pins {net passes} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [net_sinks $net] {
      set inst [$iterm getInst]
      if {![$passes $inst]} {
        lappend found $iterm
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}

# Registers in the logic cone of the ports that match the patterns: forward
# from an input and back from an output through any combinational cell, up
# to a number of cell levels
proc port_cone_registers {included levels} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
    set name [regsub {\[\d+\]$} [$bterm getName] {}]
    set wanted 0
    foreach pattern $included {
      if {[string match $pattern $name]} { set wanted 1 }
    }
    if {!$wanted} { continue }
    set nets [list $net]
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {[$bterm getIoType] eq "INPUT"} {
          set insts {}
          foreach iterm [net_sinks $net] { lappend insts [$iterm getInst] }
        } else {
          set driver [$net getFirstOutput]
          set insts [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        }
        foreach inst $insts {
          if {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] $inst
            continue
          }
          foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {CLOCK POWER GROUND}} { continue }
            if {[$bterm getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
              lappend next $other
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  return [dict values $found]
}
