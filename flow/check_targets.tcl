# ==============================================================================
# check_targets.tcl : final level against floorplan, Vt and ECO targets
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set level $::env(LEVEL)
set failures 0

set estimated [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "estimate"}]
set timed 0

proc result {what ok text} {
  if {$::estimated && $::timed} { append text " (estimated parasitics)" }
  puts "check $what: [expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr ::failures }
}
# An environment variable can only tighten a limit
proc limit {name default {tighter min}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { return $default }
  return [tcl::mathfunc::$tighter $default $::env($name)]
}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc finish {} {
  if {$::failures} {
    puts "check targets: $::failures failures"
    exit 1
  }
  puts "check targets: clean[expr {$::estimated ? ", development mode with estimated parasitics" : ""}]"
  exit 0
}

if {$level ni {ldl_lane ldl_top}} {
  result level 0 "unknown level '$level'"
  finish
}
if {![file readable $::env(CHECK_ODB)]} {
  result database 0 "cannot read '$::env(CHECK_ODB)'"
  finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# ------------------------------------------------------------------------------
# Cell populations
# ------------------------------------------------------------------------------
# Decap cells are SPACER class in the kit, so they count as fill here
set cell_count 0
set slvt_count 0
set macro_count 0
set cell_area 0.0
set macro_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "ldl_lane"} { lappend lanes $inst }
  } elseif {![$master isFiller]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt_count }
  }
}
set instance_count [expr {$cell_count + $macro_count}]

# ------------------------------------------------------------------------------
# Lane utilization and outline
# ------------------------------------------------------------------------------
# The core is sized for 54% at 12% cell growth after the scan swap. Two points
# either way allow about 6% more or less growth, far above the rounding of the
# core to the row and site grid.
if {$level eq "ldl_lane"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target 54.0
  set tolerance [limit CHECK_UTIL_TOLERANCE 2.0]
  result utilization [expr {$cell_area > 0 && abs($util - $target) <= $tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +/- %.1f%%" \
       $util $cell_area $macro_area $core_area $target $tolerance]

  # The 2.16 um margin round the 2:1 core brings the outline to about 1.96:1
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set tolerance [limit CHECK_RATIO_TOLERANCE 0.05]
  result outline [expr {abs($ratio - 2.0) <= $tolerance}] \
    [format "%.3f:1 (die %.2f x %.2f um, core %.2f x %.2f um), target 2:1 +/- %.2f" \
       $ratio [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] $tolerance]
}

# ------------------------------------------------------------------------------
# Lane column at the top
# ------------------------------------------------------------------------------
if {$level eq "ldl_top"} {
  set channel_limit [limit CHECK_CHANNEL_UM 12.0]
  set column [lsort -integer -index 0 [lmap inst $lanes {list [[$inst getBBox] yMin] $inst}]]
  set widest -1.0
  set problems {}
  if {[llength $column] != 8} { lappend problems "[llength $column] ldl_lane instances, planned 8" }
  for {set i 1} {$i < [llength $column]} {incr i} {
    set lower [[lindex $column $i-1 1] getBBox]
    set upper [[lindex $column $i 1] getBBox]
    if {[$lower xMax] <= [$upper xMin] || [$upper xMax] <= [$lower xMin]} {
      lappend problems "[[lindex $column $i 1] getName] is not in the column"
      continue
    }
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    if {$gap < 0} { lappend problems "[[lindex $column $i 1] getName] overlaps the lane below" }
    set widest [expr {max($widest, $gap)}]
  }
  if {$widest > $channel_limit} { lappend problems [format "a channel of %.2f um" $widest] }
  result channels [expr {![llength $problems]}] \
    [format "widest %.2f um between %d lanes, limit %.1f um%s" $widest [llength $column] $channel_limit \
       [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
}

# ------------------------------------------------------------------------------
# Pin edges
# ------------------------------------------------------------------------------
if {$level eq "ldl_lane"} {
  set planned_edges {
    west  {in_* dbg_* stat_* scan_* rst_n}
    east  {out_*}
    north {clk}
  }
} else {
  set planned_edges {
    west  {est_*}
    east  {det_*}
    north {clk pclk rst_n presetn paddr psel penable pwrite pwdata prdata pready pslverr scan_*}
  }
}
set port_count 0
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr port_count
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  set edge ""
  dict for {side patterns} $planned_edges {
    foreach pattern $patterns {
      if {$edge eq "" && [string match $pattern $base]} { set edge $side }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set actual [expr {[$shape xMin] == [$die xMin] ? "west" : [$shape xMax] == [$die xMax] ? "east" :
                        [$shape yMax] == [$die yMax] ? "north" : [$shape yMin] == [$die yMin] ? "south" : "inside"}]
      if {$actual ne $edge} { lappend wrong "$name on $actual, planned [expr {$edge eq "" ? "none" : $edge}]" }
    }
  }
}
result pins [expr {$port_count > 0 && ![llength $wrong]}] \
  "[llength $wrong] of $port_count ports off their planned edge[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
# The base revision keeps 3 points below the 28% limit for the ECO's swaps
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
if {$revision ni {base eco}} { result slvt 0 "unknown revision '$revision'" }
set slvt_limit [limit CHECK_SLVT_PCT [expr {$revision eq "eco" ? 28.0 : 25.0}]]
set slvt_pct [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 100.0}]
result slvt [expr {$cell_count > 0 && $slvt_pct <= $slvt_limit}] \
  [format "%.1f%% (%d of %d standard cells), limit %.0f%%" $slvt_pct $slvt_count $cell_count $slvt_limit]

# ------------------------------------------------------------------------------
# Timing views, constraints and parasitics
# ------------------------------------------------------------------------------
# The lanes' own views come from design_blocks; CHECK_BLOCK_DIR points them at
# another build only to develop this script
if {[info exists ::env(CHECK_BLOCK_DIR)]} { set design_blocks [list ldl_lane $::env(CHECK_BLOCK_DIR)] }
foreach lib [concat [block_liberty ss] [block_liberty ff]] {
  if {![file readable $lib]} {
    result views 0 "cannot read $lib"
    finish
  }
}
read_timing_views $place_flavors $design_macros

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.sdc"}]

# Estimated parasitics serve only to develop this script on a placed database
set timed 1
if {$estimated} {
  puts "note: development mode, parasitics estimated from placement, not a sign-off result"
  set_flow_rc
  estimate_parasitics -placement
} else {
  set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "build/signoff/$level/parasitics"}]
  foreach {corner name} {ss SS ff FF} {
    if {![file readable $spef_dir/$name.spef]} {
      result parasitics 0 "cannot read $spef_dir/$name.spef"
      finish
    }
    read_spef -corner $corner $spef_dir/$name.spef
  }

  # The sign-off judges annotation. This only stops a SPEF of another database.
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    result parasitics 0 "annotation report not understood"
    finish
  }
  set nets [llength [get_nets *]]
  result parasitics [expr {$unannotated <= 0.01 * $nets}] "$unannotated unannotated drivers among $nets nets, from $spef_dir"
}

# ------------------------------------------------------------------------------
# Clock skew and insertion delay
# ------------------------------------------------------------------------------
# Reported only. No skew budget is set, and the macros' clock branch is early
# by design, so the spread of insertion includes that lead. Skew acts through
# the slack of every path, which the sign-off judges in each mode and corner.
foreach corner {ss ff} {
  utl::teeStringBegin
  report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
  set text [utl::teeStringEnd]
  set skew {}
  set latencies {}
  set clock ""
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {$clock ne "clk"} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(source latency|target latency|CRPR)} $line -> value]} { lappend skew $value }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late]} { lappend latencies $early $late }
  }
  set name clock_[string toupper $corner]
  if {[llength $skew] != 3 || [llength $latencies] != 4} {
    result $name 0 "clk skew or latency report not understood"
    continue
  }
  result $name 1 [format "clk skew %.1f ps, insertion %.1f to %.1f ps (reported only)" \
    [expr [join $skew +]] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# ------------------------------------------------------------------------------
# ECO reach at 1.017 ns
# ------------------------------------------------------------------------------
# The ECO period takes 32 ps from every register path and may change at most
# 3% of the instances. Pin slack is the worst over both loaded corners, which
# for setup can only add instances to the SS count. The ECO revision is the
# reach itself, so the count is left out there.
if {$revision eq "eco"} {
  puts "note: eco_margin not counted, since the ECO revision runs at 1.017 ns already"
  finish
}
set margin [limit CHECK_ECO_MARGIN_PS 32.0 max]
set share [limit CHECK_ECO_PCT 3.0]
set endpoints [llength [find_timing_paths -scenes ss -path_delay max -slack_max $margin \
                           -group_path_count 10000000 -endpoint_path_count 1]]
set near {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin]} continue
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $margin} { dict set near [get_full_name [$pin instance]] 1 }
}
set bound [expr {$share / 100.0 * $instance_count}]
result eco_margin [expr {$instance_count > 0 && $endpoints <= $bound && [dict size $near] <= $bound}] \
  [format "%d endpoints and %d instances below %.0f ps of setup slack at SS func, limit %.0f (%.0f%% of %d instances)" \
     $endpoints [dict size $near] $margin $bound $share $instance_count]

finish
