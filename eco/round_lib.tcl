# ==============================================================================
# round_lib.tcl : timing, clock tree and touch log of ECO rounds
# ==============================================================================

# ------------------------------------------------------------------------------
# Steps and their times
# ------------------------------------------------------------------------------
set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  utl::report [format "eco: step %s took %d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Written out and read back for each corner, with placement estimates beneath
# for the nets that repair adds or splits, as in the base flow's round. The
# SDC's port budgets count from the clock arrival when it is read, so it is
# read with the wires in place (read before them, port hold at FF came out
# 4.8 ps under sign-off in the lane). A load that the SDC sets after the
# parasitics is timed wrongly, so they are read again after it.
proc eco_parasitics {spef} {
  if {![info exists ::eco_spef]} { define_process_corner -ext_model_index 0 X }
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $spef
  set ::eco_spef $spef
  load_parasitics
  read_mode $::SIGNOFF_MODE
}

proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner {ss ff} { read_spef -corner $corner $::eco_spef }
}

proc read_mode {mode} {
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
  if {[info exists ::eco_spef]} { load_parasitics }
}

# ------------------------------------------------------------------------------
# Slack summary
# ------------------------------------------------------------------------------
# Worst slack, total negative slack and failing endpoints of one scene, in ps
proc slack_summary {scene delay} {
  set worst [worst_slack_ps $scene $delay]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0.0 \
                  -group_path_count 10000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

# Setup at SS in functional mode and hold at FF in both modes. read_sdc
# adds to what an SDC read before it set, and OpenSTA can take a port's input
# delay neither back nor over (views.tcl), so functional mode read after
# shift mode keeps shift mode's budgets on the ports that it bounds by
# set_max_delay alone: the top's rst_n path then read -5,125.4 ps at SS
# (ECO trial on run T11h), where a session of its own reads it at +987.7 ps.
# A report with the shift mode is therefore the session's last timing, and
# a round that goes on to repair reads functional mode only (with_shift 0,
# shift hold given as "").
proc timing_report {label {with_shift 1}} {
  if {$::SIGNOFF_MODE ne "func"} { read_mode func }
  lassign [slack_summary ss max] worst total failing
  lassign [slack_summary ff min] hold
  set shift_hold ""
  set shift_text "not read here"
  if {$with_shift} {
    read_mode shift
    lassign [slack_summary ff min] shift_hold
    set shift_hold [format %.1f $shift_hold]
    set shift_text "$shift_hold ps"
  }
  utl::report [format "eco: %s, setup at SS %.1f ps, TNS %.1f ps, %d endpoints failing; hold at FF %.1f ps, %s in shift mode" \
    $label $worst $total $failing $hold $shift_text]
  return [list $worst $total $failing $hold $shift_hold]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree is frozen. Its nets are those that the tree builder marked as clock
# nets and those reached from a clock port through buffers, inverters and clock
# gates, since the top's own trunk and the slew repeaters are built by script.
# Their drivers get dont_touch, so repair neither sizes, buffers nor moves them.
proc clock_passes {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set found [$net getName] $net }
  }
  set pending {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $port]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![clock_passes $inst]} { continue }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found [$next getName]]} {
          lappend pending $next
        }
      }
    }
  }
  return [dict values $found]
}

proc freeze_clock_tree {} {
  set marked {}
  set nets [clock_tree_nets]
  foreach net $nets {
    set driver [$net getFirstOutput]
    set objects [list $net]
    if {$driver ne "NULL"} { lappend objects [$driver getInst] }
    foreach object $objects {
      if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend marked $object
      }
    }
  }
  utl::report "eco: clock tree frozen, [llength $nets] nets and their drivers set dont_touch"
  return $marked
}

# The marks are taken off again before the database is written, so that the
# ECO database differs from the base only by its changes
proc release_clock_tree {marked} {
  foreach object $marked { $object setDoNotTouch 0 }
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
# Every placed instance but fill, by name: master, x and y in DBU, and whether
# it counts toward the level's instances (standard cells other than taps)
proc cell_inventory {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} { continue }
    set type [$master getType]
    set counted [expr {[string match CORE* $type] && $type ne "CORE_WELLTAP"}]
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [$master getName] $x $y $counted]
  }
  return $cells
}

proc write_inventory {cells file_name} {
  set file [open $file_name w]
  puts $file "instance,master,x,y,counted"
  dict for {name fields} $cells { puts $file "$name,[join $fields ,]" }
  close $file
}

proc read_inventory {file_name} {
  set cells [dict create]
  set file [open $file_name]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  if {![dict size $cells]} { error "eco: no instances in $file_name" }
  return $cells
}

proc counted_cells {cells} {
  set count 0
  dict for {name fields} $cells { incr count [lindex $fields 3] }
  return $count
}

# ------------------------------------------------------------------------------
# Touched instances
# ------------------------------------------------------------------------------
# One row for each instance that differs between two inventories. A master of
# the same cell in another flavor is a Vt swap. Moves are Manhattan distances.
# The change count adds a resized cell that also moved twice, as sign-off's
# cells_added + cells_removed + cells_resized + cells_moved does.
proc cell_stem {master} { return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}] }

proc touched_cells {before after} {
  set rows {}
  set counts [dict create added 0 removed 0 resized 0 vt_swap 0 moved 0 changes 0]
  dict for {name fields} $after {
    lassign $fields master x y
    if {![dict exists $before $name]} {
      lappend rows [list $name added "" $master 0.0]
      dict incr counts added
      dict incr counts changes
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    set distance [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
    if {$master ne $old_master} {
      set action [expr {[cell_stem $master] eq [cell_stem $old_master] ? "vt_swap" : "resized"}]
    } elseif {$distance > 0} {
      set action moved
    } else {
      continue
    }
    lappend rows [list $name $action $old_master $master $distance]
    dict incr counts $action
    dict incr counts changes [expr {($action ne "moved") + ($distance > 0)}]
    if {$action ne "moved" && $distance > 0} { dict incr counts moved }
  }
  dict for {name fields} $before {
    if {![dict exists $after $name]} {
      lappend rows [list $name removed [lindex $fields 0] "" 0.0]
      dict incr counts removed
      dict incr counts changes
    }
  }
  return [list $rows $counts]
}

proc write_touched {rows round file_name} {
  set file [open $file_name w]
  puts $file "round,instance,action,old_master,new_master,move_um"
  foreach row [lsort -index 0 $rows] {
    lassign $row name action old new distance
    puts $file [format "%s,%s,%s,%s,%s,%.3f" $round $name $action $old $new $distance]
  }
  close $file
}

proc counts_text {counts} {
  return [format "%d added, %d removed, %d resized, %d Vt swaps, %d moved" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts vt_swap] [dict get $counts moved]]
}

# One line of the round's counts and its timing before, for the report step
proc write_round {round rows counts total_rows total_counts budget timing file_name} {
  set file [open $file_name w]
  puts $file "round,touched,changes,total_touched,total_changes,budget,setup_before_ps,tns_before_ps,failing_before,hold_before_ps,hold_shift_before_ps"
  puts $file [format "%d,%d,%d,%d,%d,%d,%.1f,%.1f,%d,%.1f,%s" $round [llength $rows] [dict get $counts changes] \
    [llength $total_rows] [dict get $total_counts changes] $budget {*}$timing]
  close $file
}

# SLVT share of the standard cells other than taps and fill
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock] || [$master getType] eq "CORE_WELLTAP"} { continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}
