# Hold buffer area against the standard-cell area, and worst hold slack at one corner

set area_limit_pct 8.0

proc fail_to_run {message} {
  puts "hold_buffer_report: FAIL (cannot run): $message"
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

proc is_hold_buffer {inst} {
  # Timing repair names its hold cells hold<N>. Delay cells that the clock
  # schedule or an ECO puts on data pins for hold are named hold_<what>.
  set name [$inst getName]
  return [regexp {(^|[./])hold(_[A-Za-z0-9_]+)?[0-9]*$} $name]
}

proc report {} {
  set design [need_file [need DESIGN]]
  set corner [need CORNER]
  foreach lib [need LIBS] {
    read_liberty [need_file $lib]
  }
  if {[file extension $design] eq ".def"} {
    foreach lef [need LEFS] {
      read_lef [need_file $lef]
    }
    read_def $design
  } else {
    read_db $design
  }
  # Port budgets count from the built tree, as at sign-off.
  set ::clock_tree_built 1
  read_sdc [need_file [need SDC]]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [need_file $::env(SPEF)]
  } else {
    source [need_file [need RC_TCL]]
    estimate_parasitics -placement
  }

  # areas
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]] ||
        [string match *tap* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_hold_buffer $inst]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  if {$cell_area == 0.0} {
    fail_to_run "no standard cells in $design"
  }
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  set slack [worst_slack -min]
  if {![string is double -strict $slack]} {
    fail_to_run "no hold slack at corner $corner"
  }

  set failures 0
  set area_verdict pass
  if {$hold_pct >= $::area_limit_pct} {
    set area_verdict FAIL
    incr failures
  }
  set slack_verdict pass
  if {$slack < 0.0} {
    set slack_verdict FAIL
    incr failures
  }
  puts "hold buffer report, corner $corner, [file tail $design]"
  puts [format "%-36s %10d" "hold buffers" $hold_count]
  puts [format "%-36s %10.1f um2" "hold buffer area" $hold_area]
  puts [format "%-36s %10.1f um2" "standard-cell area" $cell_area]
  puts [format "%-36s %10.2f %%   limit %.1f  %s" "hold buffer share" $hold_pct $::area_limit_pct $area_verdict]
  puts [format "%-36s %10.3f ns  %s" "worst hold slack ($corner)" $slack $slack_verdict]
  if {$failures > 0} {
    puts "hold_buffer_report: FAIL"
    exit 1
  }
  puts "hold_buffer_report: PASS"
  exit 0
}

if {[catch report message]} {
  fail_to_run $message
}
