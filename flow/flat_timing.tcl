# ==============================================================================
# flat_timing.tcl : ldl_top with its eight lanes, one corner flat
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/ldl_top.tcl
fconfigure stdout -buffering line

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
set lane_dir [expr {[info exists ::env(FLAT_LANE_DIR)] ? $::env(FLAT_LANE_DIR) : "build/signoff/ldl_lane"}]
set top_dir [expr {[info exists ::env(FLAT_TOP_DIR)] ? $::env(FLAT_TOP_DIR) : "build/signoff/ldl_top"}]
set failures 0

proc result {what ok text} {
  puts "check flat_${::corner}_$what: [expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} { incr ::failures }
}
proc finish {} {
  if {$::failures} {
    puts "check flat_timing $::corner $::mode: $::failures failures"
    exit 1
  }
  puts "check flat_timing $::corner $::mode: clean"
  exit 0
}

if {$corner ni {SS FF} || $mode ni {func shift}} {
  result setup 0 "CORNER '$corner' must be SS or FF and SIGNOFF_MODE '$mode' func or shift"
  finish
}
set inputs [list $lane_dir/layout/final.v $top_dir/layout/final.v $top_dir/parasitics/$corner.spef \
              $lane_dir/parasitics/$corner.spef]
foreach file $inputs {
  if {![file readable $file]} {
    result inputs 0 "cannot read $file"
    finish
  }
}

# ------------------------------------------------------------------------------
# Netlists and views
# ------------------------------------------------------------------------------
suppress_msg 1212 1111 1140
foreach lib [concat [kit_liberty $corner $place_flavors] [macro_liberty $design_macros]] {
  read_liberty $lib
}
read_verilog $lane_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design ldl_top

set lanes [get_cells -quiet -filter "ref_name == ldl_lane" u_lane*]
if {[llength $lanes] != 8} {
  result lanes 0 "[llength $lanes] ldl_lane instances linked, planned 8"
  finish
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The SDC sets loads ahead of its port budgets, so the SPEF is read after it
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/ldl_top.sdc"}]

# The top's SDC holds no SRAM, so the lane's 10% on their single typical view
# is applied here as in the lane's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

read_spef $top_dir/parasitics/$corner.spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_dir/parasitics/$corner.spef
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  result parasitics 0 "annotation report not understood"
  finish
}

# A driver without loads has no wire to annotate: the unread APB inputs, and
# the buffers that synthesis put between a tie cell and each scan_out, which
# stay behind once scan stitching moves the port to its gate
proc has_loads {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net] || $net eq "NULL"} { return 0 }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} { return 1 }
  }
  set port [get_ports -quiet [get_full_name $net]]
  return [expr {[llength $port] && [get_property $port direction] eq "output"}]
}
set named {}
set idle 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  if {[has_loads $name]} { lappend named $name } else { incr idle }
}
if {[llength $named] + $idle != $unannotated + $partial} {
  result parasitics 0 "annotation report lists [expr {[llength $named] + $idle}] drivers, counts [expr {$unannotated + $partial}]"
  finish
}
result parasitics [expr {![llength $named]}] \
  "[llength $named] of $unannotated unannotated and $partial partially annotated drivers have loads, $idle have none[expr {[llength $named] ? ", such as [join [lrange $named 0 9] {, }]" : ""}]"

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Hold inside a lane reads 4 to 6 ps worse flat than in the lane alone, so
# every register path is judged here, not only those that cross a lane's edge.
# Port paths stay with sign-off: their budgets count from the register at the
# mean clock arrival, which flat lies among the lanes' own registers (run T8:
# 31.2 ps earlier, a hold miss of 24.9 ps at est_data[197] that sign-off
# passes with the top's own reference).
set boundary [get_pins -of_objects $lanes]
proc port_path {path} {
  foreach pin [list [[[$path path] start_path] pin] [$path pin]] {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return 1 }
  }
  return 0
}
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]

# The next search frees the paths of the last, so each is read at once
foreach {check delay} $checks {
  foreach {name through count} [list ${check}_$mode {} 1 ${check}_${mode}_crossing $boundary 5] {
    set paths [find_timing_paths -path_delay $delay {*}[expr {[llength $through] ? [list -through $through] : {}}] \
                 -group_path_count [expr {[llength $through] ? $count : 200}] -endpoint_path_count 1 -sort_by_slack]
    if {![llength $through]} {
      set found [llength $paths]
      set kept {}
      foreach path $paths {
        if {![port_path $path]} {
          lappend kept $path
          break
        }
      }
      set paths $kept
      if {$found && ![llength $paths]} {
        result $name 0 "the worst $found paths all start or end at ports"
        continue
      }
    }
    if {![llength $paths]} {
      result $name 0 "no paths found"
      continue
    }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    result $name [expr {$slack >= 0}] [format "worst %.1f ps, %s to %s" $slack \
      [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    if {![llength $through]} continue
    foreach path $paths {
      puts [format "  %-5s %8.1f ps  %s -> %s" $check [sta::time_sta_ui [$path slack]] \
              [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
  }
}

finish
