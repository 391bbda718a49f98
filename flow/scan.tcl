# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================================

# Flip-flops that stay out of the chains: reset synchronizer stages
proc scan_excluded {inst} {
  return [string match *sync* [$inst getName]]
}

# ------------------------------------------------------------------------------
# Swap plain flops for scan flops and hang test enables on scan_en
# ------------------------------------------------------------------------------
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]

    # SDFH has the same QN behaviour as DFFHQN while SE is low
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
      if {[scan_excluded $inst]} {
        incr kept
        continue
      }
      # swapMaster refuses masters with more pins, so the flop is rebuilt
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
      foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
      }
      [$inst findITerm SE] connect $enable_net
      incr swapped
      continue
    }

    # Yosys ties the test enable of inferred gates low
    if {[string match ICG* $master]} {
      set pin [$inst findITerm SE]
      set old [$pin getNet]
      if {$old eq "NULL" || [$old getName] ne [$enable_net getName]} {
        $pin disconnect
        $pin connect $enable_net
        if {$old ne "NULL"} { scan_drop_tie $old }
        incr gates
      }
    }
  }
  utl::report "scan: $swapped flops swapped, $kept synchronizer flops kept, $gates clock gates on $enable_port"
}

# Remove a tie cell and its net once nothing reads them
proc scan_drop_tie {net} {
  set loads 0
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# Stitch chains by location
# ------------------------------------------------------------------------------
# The flops are split into bands by height, one chain each. A chain runs east
# through the upper half of its band and back west through the lower half, so
# both of its ends lie near the west pins. Chains take the port bits from
# first upwards.
proc scan_stitch {in_port out_port first count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $count} { error "scan: $total scan flops for $count chains" }

  set flops [lsort -integer -decreasing -index 2 $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr {$chain * $total / $count}]
    set high [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $low $high]
    set middle [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]

    set bit [expr {$first + $chain}]
    set previous [[$block findBTerm "$in_port\[$bit\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    set port [$block findBTerm "$out_port\[$bit\]"]
    scan_gate_output $port $previous [lindex $order end 0]
    utl::report "scan: chain $bit has [llength $order] flops"
  }
}

# ------------------------------------------------------------------------------
# Gate a chain's output with the scan enable
# ------------------------------------------------------------------------------
# In functional mode the port then stays at 0, so the path from the chain's
# last flop, which can lie at the far end of the block, is not timed at the
# functional clock. The port leaves its tie cell for the gate's output.
proc scan_gate_output {port chain_net last_flop} {
  set block [ord::get_db_block]
  set old [$port getNet]
  if {$old ne "NULL"} {
    set driver [$old getFirstOutput]
    if {$driver ne "NULL" && [string match scan_out_gate* [[$driver getInst] getName]]} { return 0 }
  }
  set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$name]
  set net [odb::dbNet_create $block scan_out_gated_$name]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [[$block findBTerm $::scan_enable_port] getNet]
  [$gate findITerm Y] connect $net
  lassign [$last_flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $port disconnect
  $port connect $net
  if {$old ne "NULL"} { scan_drop_tie $old }
  return 1
}
