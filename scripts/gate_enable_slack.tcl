# Worst setup and hold slack at the clock gates' enable pins at one corner

proc fail_to_run {message} {
  puts "gate_enable_slack: FAIL (cannot run): $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail_to_run "missing file $path"
  }
  return $path
}

set corner [need CORNER]
foreach lib [need LIBS] {
  read_liberty [need_file $lib]
}
foreach lef [need LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file [need DESIGN]]
set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [need_file $::env(SPEF)]
} else {
  source [need_file [need RC_TCL]]
  estimate_parasitics -placement
}

# enable pins
set pins {}
foreach inst [get_cells -hierarchical *] {
  if {[string match sg13g2_slgcp_* [get_property $inst ref_name]]} {
    lappend pins [get_pins -of_objects $inst -filter "lib_pin_name == GATE"]
  }
}
if {[llength $pins] == 0} {
  fail_to_run "no clock gate in the design"
}

# Every enable must be timed: a pin without a setup path is unconstrained.
set worst_setup Inf
set worst_hold Inf
set untimed 0
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "" || $setup eq "INF" || $hold eq "" || $hold eq "INF"} {
    incr untimed
    puts "untimed: [get_full_name $pin]"
    continue
  }
  if {$setup < $worst_setup} {
    set worst_setup $setup
    set setup_pin [get_full_name $pin]
  }
  if {$hold < $worst_hold} {
    set worst_hold $hold
    set hold_pin [get_full_name $pin]
  }
}
if {$untimed > 0} {
  puts "gate_enable_slack: FAIL $untimed of [llength $pins] enable pins are not timed at $corner"
  exit 1
}
report_checks -path_delay max -through [lindex [get_pins $setup_pin] 0] -format full_clock_expanded -digits 3
report_checks -path_delay min -through [lindex [get_pins $hold_pin] 0] -format full_clock_expanded -digits 3
set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 ? "PASS" : "FAIL"}]
puts [format "gate_enable_slack: %s %d enable pins at %s, worst setup %.3f ns (%s), worst hold %.3f ns (%s)" \
  $verdict [llength $pins] $corner $worst_setup $setup_pin $worst_hold $hold_pin]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
