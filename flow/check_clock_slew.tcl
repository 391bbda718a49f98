# ==============================================================================
# check_clock_slew.tcl : slew on every clock tree pin, one mode
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

set level $::env(LEVEL)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set estimated [expr {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "estimate"}]
set failures 0

proc result {what ok text} {
  if {$::estimated} { append text " (estimated parasitics)" }
  puts "check $what: [expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr ::failures }
}
proc finish {} {
  if {$::failures} {
    puts "check clock_slew $::mode: $::failures failures"
    exit 1
  }
  puts "check clock_slew $::mode: clean[expr {$::estimated ? ", development mode with estimated parasitics" : ""}]"
  exit 0
}

if {$level ni {ldl_lane ldl_top} || $mode ni {func shift}} {
  result clock_slew 0 "LEVEL '$level' and SIGNOFF_MODE '$mode' must name a level and func or shift"
  finish
}

# ------------------------------------------------------------------------------
# Limit
# ------------------------------------------------------------------------------
# A clock-path transition limit in the SDC wins. Without one the tree is held
# to the kit's 60 ps typical clock slew, at every corner.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$level.sdc"}]
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set limit 60.0
set limit_source "60 ps typical clock slew"
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([\d.]+)} $line -> limit]} {
      result clock_slew_limit 0 "cannot read the limit in '$line'"
      finish
    }
    set limit_source "set_max_transition -clock_path in $sdc_file"
  }
}
if {[info exists ::env(CHECK_CLOCK_SLEW_PS)] && $::env(CHECK_CLOCK_SLEW_PS) ne "" && $::env(CHECK_CLOCK_SLEW_PS) < $limit} {
  set limit $::env(CHECK_CLOCK_SLEW_PS)
  set limit_source "tightened by CHECK_CLOCK_SLEW_PS"
}

# ------------------------------------------------------------------------------
# Database and views
# ------------------------------------------------------------------------------
if {![file readable $::env(CHECK_ODB)]} {
  result clock_slew_$mode 0 "cannot read '$::env(CHECK_ODB)'"
  finish
}
read_db $::env(CHECK_ODB)

# The lanes' own views come from design_blocks; CHECK_BLOCK_DIR points them at
# another build only to develop this script
if {[info exists ::env(CHECK_BLOCK_DIR)]} { set design_blocks [list ldl_lane $::env(CHECK_BLOCK_DIR)] }
foreach lib [concat [block_liberty ss] [block_liberty tt] [block_liberty ff]] {
  if {![file readable $lib]} {
    result clock_slew_$mode 0 "cannot read $lib"
    finish
  }
}

suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners ss tt ff
foreach corner {ss tt ff} kit_corner {SS TT FF} {
  foreach lib [concat [kit_liberty $kit_corner $place_flavors] [macro_liberty $design_macros] [block_liberty $corner]] {
    read_liberty -corner $corner $lib
  }
}

set ::clock_tree_built 1
read_sdc $sdc_file

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
# shift mode the gated branches would carry no slew. Holding SE at 0 here lets
# the clock through without changing the gate's delay tables.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Estimated parasitics serve only to develop this script on a placed database
if {$estimated} {
  puts "note: development mode, parasitics estimated from placement, not a sign-off result"
  set_flow_rc
  estimate_parasitics -placement
} else {
  set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : "build/signoff/$level/parasitics"}]
  foreach corner {ss tt ff} name {SS TT FF} {
    if {![file readable $spef_dir/$name.spef]} {
      result clock_slew_$mode 0 "cannot read $spef_dir/$name.spef"
      finish
    }
    read_spef -corner $corner $spef_dir/$name.spef
  }
}

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------
# Every pin that the clock network reaches: tree buffers and inverters, clock
# gates, and the clock pins of registers and macros
set tree {}
foreach pin [get_pins -of_objects [get_cells *]] {
  if {[sta::is_clock $pin]} { lappend tree $pin }
}
set sinks [sta::all_registers -clock_pins]
set missing 0
set sink_names {}
foreach pin $sinks {
  if {![sta::is_clock $pin]} { incr missing }
  dict set sink_names [get_full_name $pin] 1
}
result clock_tree_$mode [expr {[llength $tree] > 0 && [llength $sinks] > 0 && !$missing}] \
  "[llength $tree] clock network pins, $missing of [llength $sinks] register and macro clock pins unreached"

# ------------------------------------------------------------------------------
# Slew at each corner
# ------------------------------------------------------------------------------
# At TT the sign-off holds register and macro clock pins to 60 ps itself, so
# only the buffers and gates of the tree are measured there
foreach corner {ss tt ff} {
  set scene [list [sta::find_scene $corner]]
  set over 0
  set unread 0
  set measured 0
  set worst 0.0
  set worst_pin ""
  foreach pin $tree {
    if {$corner eq "tt" && [dict exists $sink_names [get_full_name $pin]]} continue
    incr measured
    set values {}
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} { lappend values [$vertex slew_scenes_string $edge $scene max 0 3] }
    }
    if {![llength $values] || [llength [lsearch -all -not -regexp $values {^-?[\d.]+(e-?\d+)?$}]]} {
      incr unread
      continue
    }
    set slew [tcl::mathfunc::max {*}$values]
    if {$slew > $limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result clock_slew_${mode}_[string toupper $corner] [expr {!$over && !$unread}] \
    [format "worst %.1f ps at %s, %d of %d pins over %.1f ps (%s), %d unread" \
       $worst $worst_pin $over $measured $limit $limit_source $unread]
}

finish
