# ==============================================================================
# views.tcl : abstract and timing views of a hardened level
# ==============================================================================

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)

read_db $out/9_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design_top.lef
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------
# One corner per session, because with several loaded the fast view gets the
# slow clock-to-output. The SDC is read without its driving cell, which
# write_timing_model would count into every arc, and without its input
# delays: the input checks below set their own, and OpenSTA can neither
# replace nor unset the top's, which count from a reference pin. The SDC's
# functional mode holds scan_en low, and that case is lifted: the view serves
# both of the top's modes, so it keeps the chain's arcs from scan_in and
# scan_en and to the gated scan_out. The top holds its scan enable low in functional mode.
# The top reads its lanes' view of the same corner
foreach lib [concat [kit_liberty $corner $cts_flavors] [macro_liberty $design_macros] [block_liberty [string tolower $corner]]] {
  read_liberty $lib
}
set sdc_text [read [open $::env(SDC_FILE)]]
set view_sdc [open $out/view_$corner.sdc w]
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} { continue }
  if {[regexp {^\s*set_input_delay\M} $line]} { continue }
  puts $view_sdc $line
}
close $view_sdc
set ::clock_tree_built 1
read_sdc $out/view_$corner.sdc
unset_case_analysis [get_ports scan_en]
read_spef $out/9_final.spef
set_clock_latency -source 0 [all_clocks]
set lib_file $out/${design_top}_[string tolower $corner].lib
write_timing_model -library_name ${design_top}_[string tolower $corner] $lib_file

# ------------------------------------------------------------------------------
# Input checks with the derates
# ------------------------------------------------------------------------------
# write_timing_model leaves the SDC's derates out of the input checks, so the
# lane's early capture clock and late input paths are not in them (run T9:
# flat timing 91 ps behind sign-off with the views). Each check is timed
# again from the pin, with the input at the clock edge and no uncertainty:
# setup at the top's largest slew at the pin, hold at a sharp edge. The
# largest slew becomes the pin's max_transition, which the top's repair holds
# to.
lassign $views_input_slew_ps input_slew sharp_slew
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $input_slew $data_inputs
set_input_transition -min $sharp_slew $data_inputs
set input_names [dict create]
foreach port $data_inputs { dict set input_names [get_full_name $port] 1 }
set_clock_uncertainty 0.0 [all_clocks]

set file [open $lib_file]
set lines [split [read $file] \n]
close $file

# Each input is timed on the clock that its checks in the view relate to:
# the top's APB inputs are checked against pclk, whose registers a clk input
# delay reaches only through the crossings' exceptions
set related_clocks [dict create]
set pin ""
set related ""
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line] && [dict exists $input_names $pin]} {
    dict set related_clocks $pin $related
  }
}
foreach clock [lsort -unique [dict values $related_clocks]] {
  if {![llength [get_clocks -quiet $clock]]} { error "views: checks relate to $clock, which is no clock of the SDC" }
  set ports {}
  dict for {port port_clock} $related_clocks {
    if {$port_clock eq $clock} { lappend ports $port }
  }
  set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $ports]
}

proc input_check {port edge kind} {
  set clock [dict get $::related_clocks $port]
  set period [get_property [get_clocks $clock] period]
  set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay [expr {$kind eq "setup" ? "max" : "min"}]]
  if {![llength $paths]} { return "" }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || abs($slack) > 1e20} { return "" }
  return [expr {$kind eq "setup" ? $period - $slack : -$slack}]
}
set patched {}
set pin ""
set kind ""
set edge ""
set replaced 0
set missing {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
    set kind ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {$kind ne "" && $edge ne "" && [regexp {^(\s*values\(")[-\d.]+("\);)} $line -> head tail]} {
    set value [input_check $pin $edge $kind]
    if {$value eq ""} {
      lappend missing "$pin $kind $edge"
    } else {
      set line [format "%s%.5f%s" $head $value $tail]
      incr replaced
    }
    set edge ""
  } elseif {[dict exists $input_names $pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend patched $line
    set line "${indent}max_transition : $input_slew;"
  }
  lappend patched $line
}
if {[llength $missing]} { error "views: no path for [llength $missing] input checks, such as [lrange $missing 0 4]" }
set file [open $lib_file w]
puts -nonewline $file [join $patched \n]
close $file
utl::report "views: $replaced input checks timed with the derates, input slew $input_slew ps"
