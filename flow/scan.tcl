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
# first upwards. Where the settings give scan_domains (clock port and chain
# count, in turn), each clock's flops get chains of their own, so that no
# chain crosses from one clock tree to another. Where they give
# scan_column_um, a half band runs in columns of that width, up and down in
# turn, and not straight along x, which suits a tall, narrow half band.
proc scan_stitch {in_port out_port first count} {
  set block [ord::get_db_block]
  set domains [list * $count]
  if {[info exists ::scan_domains]} { set domains $::scan_domains }
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set clock *
      if {[info exists ::scan_domains]} { set clock [scan_clock $inst] }
      lappend flops [list $inst $x $y $clock]
    }
  }
  set flops [lsort -integer -decreasing -index 2 $flops]

  set chain 0
  foreach {clock chains} $domains {
    set group {}
    foreach entry $flops {
      if {$clock eq "*" || [lindex $entry 3] eq $clock} { lappend group $entry }
    }
    set total [llength $group]
    if {$total < $chains} { error "scan: $total scan flops on clock $clock for $chains chains" }
    for {set band_index 0} {$band_index < $chains} {incr band_index} {
      set low [expr {$band_index * $total / $chains}]
      set high [expr {($band_index + 1) * $total / $chains - 1}]
      set band [lrange $group $low $high]
      if {[info exists ::scan_slab_um]} {
        set order [scan_slab_order $band]
      } else {
        set middle [expr {[llength $band] / 2}]
        set order [concat \
          [scan_order [lrange $band 0 [expr {$middle - 1}]] -increasing] \
          [scan_order [lrange $band $middle end] -decreasing]]
      }
      scan_connect $in_port $out_port [expr {$first + $chain}] $order
      incr chain
    }
  }
  if {$chain != $count} { error "scan: $chain chains stitched, $count expected" }
}

# Clock port that drives a flop, through clock gates and buffers
proc scan_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

proc scan_order {entries direction} {
  if {![info exists ::scan_column_um]} {
    return [lsort -integer $direction -index 1 $entries]
  }
  set width [expr {round($::scan_column_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set span 1000000000
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set column [expr {$x / $width}]
    set along [expr {$column % 2 ? $span - $y : $y}]
    lappend keyed [list [expr {wide($column) * $span + $along}] $entry]
  }
  return [lmap item [lsort -integer $direction -index 0 $keyed] { lindex $item 1 }]
}

# A band in slabs of scan_slab_um from its top, each walked in columns of
# scan_column_um, east and west in turn, so that a chain crosses from one
# side of the block to the other once a slab and at the slab's height. In
# functional mode each hop is timed into the next flop's SI pin within one
# cycle. Run T11's half bands put hops of up to 494 um on the top's chains,
# slabs of 60 um up to 289 um, for about the same length of chain.
proc scan_slab_order {band} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {round($::scan_slab_um * $units)}]
  set width [expr {round($::scan_column_um * $units)}]
  set top [tcl::mathfunc::max {*}[lmap entry $band { lindex $entry 2 }]]
  set slabs [dict create]
  foreach entry $band {
    dict lappend slabs [expr {($top - [lindex $entry 2]) / $height}] $entry
  }
  set order {}
  foreach slab [lsort -integer [dict keys $slabs]] {
    set members [dict get $slabs $slab]
    set columns [lsort -integer -unique [lmap entry $members { expr {[lindex $entry 1] / $width} }]]
    if {$slab % 2} { set columns [lreverse $columns] }
    set rank [dict create]
    set index 0
    foreach column $columns {
      dict set rank $column $index
      incr index
    }
    set keyed {}
    foreach entry $members {
      lassign $entry inst x y
      set column [dict get $rank [expr {$x / $width}]]
      set along [expr {$column % 2 ? $y : $top - $y}]
      lappend keyed [list [expr {wide($column) * ($top + 1) + $along}] $entry]
    }
    lappend order {*}[lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  }
  return $order
}

proc scan_connect {in_port out_port bit order} {
  set block [ord::get_db_block]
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
