# Clock tree figures that sign-off does not measure

set failures 0
set insertion_limit 2.7
set skew_limit 0.6
set group_tolerance 0.1
set crossing_limit 0.15
set adc_limit 1.2

proc fail_to_run {message} {
  puts "clock_report: FAIL (cannot run): $message"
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

proc instance_key {name} {
  return [string map {\\ "" / .} $name]
}

proc escape {name} {
  # names may come escaped already, depending on how the layout was read
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc is_macro {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend pins $pin
  }
  return $pins
}

proc macro_pins {clock} {
  # macro clock pins that this clock reaches
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [escape [$inst getName]]] -filter "is_register_clock == 1"] {
      foreach pin_clock [get_property $pin clocks] {
        if {[get_name $pin_clock] eq $clock} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc matches_any {name patterns} {
  set key [instance_key $name]
  foreach pattern $patterns {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

proc owner {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc clock_pins_of {pins clock} {
  set registers {}
  foreach pin [register_pins $clock] {
    dict set registers [owner [get_full_name $pin]] $pin
  }
  set result {}
  foreach pin $pins {
    set inst_name [owner [get_full_name $pin]]
    if {[dict exists $registers $inst_name]} {
      dict set result $inst_name [dict get $registers $inst_name]
    }
  }
  return [dict values $result]
}

proc unique_pins {pins} {
  set result {}
  foreach pin $pins {
    dict set result [get_full_name $pin] $pin
  }
  return [dict values $result]
}

proc pins_of {clock_pins direction} {
  # data pins only, since tracing into the clock network is not wanted
  set cells [get_cells -of_objects $clock_pins]
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == $direction"] {
    if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc group_pins {clock pattern} {
  if {[string match "drivers of *" $pattern]} {
    set inputs {}
    foreach inst [get_cells *] {
      if {[matches_any [get_full_name $inst] [lrange $pattern 2 end]]} {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
          if {![get_property $pin is_register_clock]} {
            lappend inputs $pin
          }
        }
      }
    }
    if {[llength $inputs] == 0} {
      return {}
    }
    set pins {}
    foreach pin [clock_pins_of [get_fanin -to $inputs -startpoints_only -flat] $clock] {
      if {![is_macro [owner [get_full_name $pin]]]} {
        lappend pins $pin
      }
    }
    return $pins
  }
  set pins {}
  foreach inst [get_cells *] {
    if {[matches_any [get_full_name $inst] $pattern]} {
      foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc verdict {ok {judged 1}} {
  # The insertion and schedule limits hold at the slow corner; elsewhere
  # their figures are shown for information.
  if {!$judged} {
    return info
  }
  if {!$ok} {
    incr ::failures
    return FAIL
  }
  return pass
}

proc report {} {
  set design [need_file [need DESIGN]]
  set libs [need LIBS]
  set sdc [need_file [need SDC]]
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  set slow [expr {$corner eq "slow"}]
  set schedule_file [file normalize [file join [file dirname [info script]] ../doc/clock_schedule.csv]]
  if {[info exists ::env(SCHEDULE)]} {
    set schedule_file $::env(SCHEDULE)
  }
  need_file $schedule_file

  # design and timing
  foreach lib $libs {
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
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [need_file $::env(SPEF)]
  } else {
    source [need_file [need RC_TCL]]
    estimate_parasitics -placement
  }

  # schedule
  set channel [open $schedule_file]
  set header [split [gets $channel] ,]
  if {[lrange $header 0 3] ne {group clock instances offset_ns}} {
    fail_to_run "unexpected header in $schedule_file: $header"
  }
  set schedule {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] group clock pattern offset
    if {![string is double -strict $offset]} {
      fail_to_run "group $group has no offset"
    }
    lappend schedule [list $group $clock [string trim $pattern] $offset]
  }
  close $channel


  foreach clock {core_clk axi_clk adc_dclk} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
      fail_to_run "clock $clock is not defined by $sdc"
    }
  }

  # sinks of core_clk
  set core_registers [register_pins core_clk]
  set core_macros [macro_pins core_clk]
  if {[llength $core_registers] == 0} {
    fail_to_run "no core_clk registers"
  }
  set scheduled {}
  foreach entry $schedule {
    lassign $entry group clock pattern offset
    set members($group) [group_pins $clock $pattern]
    foreach pin $members($group) {
      dict set scheduled [get_full_name $pin] 1
    }
  }

  puts "clock report, corner $corner, [file tail $design]"
  puts ""

  # insertion delay
  set core_sinks [concat $core_registers $core_macros]
  set insertion [tcl::mathfunc::max {*}[lmap pin $core_sinks {latency $pin}]]
  puts [format "%-44s %8.3f ns  limit %.2f  %s" "core_clk insertion, [llength $core_sinks] sinks" \
    $insertion $::insertion_limit [verdict [expr {$insertion <= $::insertion_limit}] $slow]]
  set adc_pins [register_pins adc_dclk]
  set adc_insertion [tcl::mathfunc::max {*}[lmap pin $adc_pins {latency $pin}]]
  puts [format "%-44s %8.3f ns  limit %.2f  %s" "adc_dclk insertion, [llength $adc_pins] sinks" \
    $adc_insertion $::adc_limit [verdict [expr {$adc_insertion < $::adc_limit}]]]

  # skew per domain
  foreach clock {core_clk axi_clk adc_dclk} {
    set values {}
    foreach pin [register_pins $clock] {
      if {![dict exists $scheduled [get_full_name $pin]] && ![is_macro [owner [get_full_name $pin]]]} {
        lappend values [latency $pin]
      }
    }
    if {[llength $values] == 0} {
      fail_to_run "no unscheduled registers on $clock"
    }
    set skew($clock) [spread $values]
    set level($clock) [mean $values]
    puts [format "%-44s %8.3f ns  limit %.2f  %s" "$clock skew, [llength $values] registers" \
      $skew($clock) $::skew_limit [verdict [expr {$skew($clock) <= $::skew_limit}]]]
  }

  # schedule groups
  set level_zero $level(core_clk)
  puts ""
  puts [format "L0 (mean core_clk latency of unscheduled registers) %.3f ns" $level_zero]
  puts [format "%-14s %6s %9s %9s %9s %9s %8s" group pins plan mean min max error]
  set rows {}
  foreach entry $schedule {
    lassign $entry group clock pattern offset
    set plan [expr {$level_zero + $offset}]
    if {[llength $members($group)] == 0} {
      incr ::failures
      puts [format "%-14s %6d %9.3f %9s %9s %9s %8s  FAIL (matches nothing)" $group 0 $plan - - - -]
      continue
    }
    set values [lmap pin $members($group) {latency $pin}]
    set achieved [mean $values]
    set error [expr {$achieved - $plan}]
    puts [format "%-14s %6d %9.3f %9.3f %9.3f %9.3f %+8.3f  %s" $group [llength $values] $plan $achieved \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $error \
      [verdict [expr {abs($error) <= $::group_tolerance}] $slow]]
    lappend rows [format "%s,%s,%.3f,%.3f,%.3f" $group $corner $plan $achieved $error]
  }

  # axi_clk against core_clk at the crossing registers
  set axi_outputs [all_registers -clock axi_clk -output_pins -edge_triggered]
  set axi_inputs [all_registers -clock axi_clk -data_pins -edge_triggered]
  set core_capture [clock_pins_of [get_fanout -from $axi_outputs -endpoints_only -flat] core_clk]
  set core_launch [clock_pins_of [get_fanin -to $axi_inputs -startpoints_only -flat] core_clk]
  set axi_launch {}
  set axi_capture {}
  if {[llength $core_capture] > 0} {
    set axi_launch [clock_pins_of [get_fanin -to [pins_of $core_capture input] -startpoints_only -flat] axi_clk]
  }
  if {[llength $core_launch] > 0} {
    set axi_capture [clock_pins_of [get_fanout -from [pins_of $core_launch output] -endpoints_only -flat] axi_clk]
  }
  set core_side [unique_pins [concat $core_capture $core_launch]]
  set axi_side [unique_pins [concat $axi_launch $axi_capture]]
  puts ""
  if {[llength $core_side] == 0 || [llength $axi_side] == 0} {
    incr ::failures
    puts "axi_clk against core_clk: no crossing registers found  FAIL"
  } else {
    set core_mean [mean [lmap pin $core_side {latency $pin}]]
    set axi_mean [mean [lmap pin $axi_side {latency $pin}]]
    set difference [expr {$axi_mean - $core_mean}]
    puts [format "%-44s %+8.3f ns  limit %.2f  %s" \
      "axi_clk - core_clk at [llength $axi_side] + [llength $core_side] crossing registers" \
      $difference $::crossing_limit [verdict [expr {abs($difference) <= $::crossing_limit}]]]
    puts [format "  core_clk side mean %.3f ns, axi_clk side mean %.3f ns" $core_mean $axi_mean]
  }

  if {[info exists ::env(GROUPS_CSV)]} {
    set channel [open $::env(GROUPS_CSV) w]
    puts $channel "group,corner,plan_ns,achieved_ns,error_ns"
    puts $channel [join $rows \n]
    close $channel
  }

  puts ""
  if {$::failures > 0} {
    puts "clock_report: FAIL ($::failures checks)"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

if {[catch report message]} {
  fail_to_run $message
}
