# Branch balance, skew schedule, axi_clk balance and timing repair after the tree

set block [ord::get_db_block]

# constraints with the built tree
# The flow's extra setup uncertainty for skew ends here, since the skew is now real.
set ::clock_tree_built 1
unset -nocomplain ::env(LOCAL_SKEW_NS)
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set schedule_file [file normalize [file join [file dirname [info script]] ../../doc/clock_schedule.csv]]
if {[info exists ::env(CLOCK_SCHEDULE)]} {
  set schedule_file $::env(CLOCK_SCHEDULE)
}

# Hook scripts run inside a proc, so what the procs share is global.
# Delay cells by their rough slow-corner delay in ns, longest first. The loops
# below measure after each insertion, so these only pick the cell.
set ::clock_delay_cells {
  {sg13g2_dlygate4sd3_1 0.60}
  {sg13g2_dlygate4sd2_1 0.40}
  {sg13g2_dlygate4sd1_1 0.28}
  {sg13g2_buf_4 0.18}
  {sg13g2_buf_8 0.12}
}
set ::clock_pad_tolerance 0.03
set pad_tolerance $::clock_pad_tolerance
set ::clock_pad_cells {}

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc instance_key {name} {
  return [string map {\\ "" / .} $name]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_clock_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                [string match sg13g2_dlygate* $name] || [string match *lgcp* $name]}]
}

proc tree_sinks {net} {
  # register and macro clock pins below a net, through buffers and gates
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] != "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_cell $inst] && [string match *lgcp* [[$inst getMaster] getName]] &&
        [[$iterm getMTerm] getName] != "CLK"} {
      continue
    }
    if {[is_clock_cell $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[tree_sinks $below]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc sink_latencies {pin_names} {
  set values {}
  foreach name $pin_names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 1} {
      lappend values [latency $pin]
    }
  }
  return $values
}

proc pick_delay_cell {need} {
  foreach entry $::clock_delay_cells {
    lassign $entry cell delay
    if {$delay <= $need + $::clock_pad_tolerance} {
      return $cell
    }
  }
  return ""
}

proc pad_pins {pin_names need name} {
  # one delay cell ahead of the given pins, which share a net
  set cell [pick_delay_cell $need]
  if {$cell eq ""} {
    return 0
  }
  # The trunk cells are dont_touch, which stops insert_buffer, so the mark is
  # lifted on the net's cells for the insertion and put back.
  set marked {}
  foreach iterm [[net_of_pin [lindex $pin_names 0]] getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend marked [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set pins [get_pins [lmap pin $pin_names {string map {[ \\[ ] \\]} $pin}]]
  set new [insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name $name -net_name $name]
  foreach inst $marked {
    $inst setDoNotTouch 1
  }
  lappend ::clock_pad_cells [get_full_name $new]
  estimate_parasitics -placement
  return 1
}

proc pad_driver {inst_name need name} {
  # ahead of a trunk or branch driver, so the delay cell drives one input
  return [pad_pins [list $inst_name/A] $need $name]
}

proc net_of_pin {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  return [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
}

proc is_macro_pin {pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  return [[$inst getMaster] isBlock]
}

# nets left without a tree
# The builder can leave a net of ten sinks or so unbuffered, above the kit's fanout limit of 8.
foreach net_name $::clock_tree_nets {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$box xMin]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -real -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 0}]
    set pins [get_pins [lmap pin $pins {string map {[ \\[ ] \\]} $pin}]]
    lappend ::clock_pad_cells [get_full_name [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -buffer_name clock_split -net_name clock_split]]
  }
  puts "clock split: $net_name, [llength $loads] sinks in $groups groups"
}
estimate_parasitics -placement

# schedule groups
proc read_schedule {path} {
  set groups {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line ,] group clock pattern offset
    lappend groups [list $group $clock [string trim $pattern] [string trim $offset]]
  }
  close $channel
  return $groups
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

proc group_pins {clock pattern} {
  # "drivers of X" selects the registers whose outputs reach X's inputs
  set pins {}
  if {[string match "drivers of *" $pattern]} {
    set targets [lrange $pattern 2 end]
    set inputs {}
    foreach inst [get_cells *] {
      if {[matches_any [get_full_name $inst] $targets]} {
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
    set starts [get_fanin -to $inputs -startpoints_only -flat]
    set registers [all_registers -clock $clock -cells -edge_triggered]
    set names {}
    foreach inst $registers {
      dict set names [get_full_name $inst] 1
    }
    foreach pin $starts {
      set inst_name [file dirname [get_full_name $pin]]
      if {[dict exists $names $inst_name] && ![is_macro_pin $inst_name/x]} {
        foreach clock_pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $inst_name]] -filter "is_register_clock == 1"] {
          dict set pins [get_full_name $clock_pin] 1
        }
      }
    }
    return [dict keys $pins]
  }
  foreach inst [get_cells *] {
    if {[matches_any [get_full_name $inst] $pattern]} {
      foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

set schedule [read_schedule $schedule_file]
set scheduled {}
foreach entry $schedule {
  lassign $entry group clock pattern offset
  set members($group) [group_pins $clock $pattern]
  foreach pin $members($group) {
    dict set scheduled $pin 1
  }
  puts "schedule group $group: [llength $members($group)] clock pins"
}

proc unscheduled_core_pins {scheduled} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {![dict exists $scheduled $name] && ![is_macro_pin $name]} {
      lappend pins $name
    }
  }
  return $pins
}

# branch balance
# Within each branch the register tap and the gate drivers are evened out,
# which is the delay that the ungated registers take for the gate stage.
# The quadrants are then evened out at their drivers. Only delay can be added,
# so every group is brought to the latest one.
proc mean_below {inst_name scheduled} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [tree_sinks [output_net [$block findInst $inst_name]]] {
    if {![dict exists $scheduled $pin] && ![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    return ""
  }
  return [mean [sink_latencies $pins]]
}

proc even_out {drivers scheduled label} {
  set means {}
  foreach driver $drivers {
    set value [mean_below $driver $scheduled]
    if {$value ne ""} {
      dict set means $driver $value
    }
  }
  if {[dict size $means] < 2} {
    return 0
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set padded 0
  dict for {driver value} $means {
    set need [expr {$latest - $value}]
    puts [format "%s %s: mean %.3f ns, %.3f ns short" $label $driver $value $need]
    if {$need > $::clock_pad_tolerance} {
      incr padded [pad_driver $driver $need clock_balance]
    }
  }
  return $padded
}

for {set round 0} {$round < 5} {incr round} {
  set padded 0
  foreach branch $::clock_branches {
    lassign $branch name drivers
    incr padded [even_out $drivers $scheduled "branch $name"]
  }
  incr padded [even_out $::clock_quadrant_drivers $scheduled quadrant]
  if {$padded == 0} {
    break
  }
}

# L0 raised for early groups
# A group planned before L0 (the SRAM clocks) that cannot come early enough
# is met by delaying every quadrant instead, while the insertion delay stays
# under its limit with some room.
set insertion_ceiling 2.55
set unscheduled [unscheduled_core_pins $scheduled]
for {set round 0} {$round < 4} {incr round} {
  set level_zero [mean [sink_latencies $unscheduled]]
  set late 0.0
  foreach entry $schedule {
    lassign $entry group clock pattern offset
    if {$offset < 0 && [llength $members($group)] > 0} {
      set late [expr {max($late, [mean [sink_latencies $members($group)]] - $level_zero - $offset)}]
    }
  }
  set insertion [tcl::mathfunc::max {*}[sink_latencies [concat $unscheduled [dict keys $scheduled]]]]
  set room [expr {$insertion_ceiling - $insertion}]
  puts [format "L0 %.3f ns, early groups %.3f ns late, insertion %.3f ns" $level_zero $late $insertion]
  if {$late <= $pad_tolerance || $room <= $pad_tolerance} {
    break
  }
  set raise [expr {min($late, $room)}]
  set padded 0
  foreach driver $::clock_quadrant_drivers {
    incr padded [pad_driver $driver $raise clock_balance]
  }
  if {$padded == 0} {
    break
  }
}

# schedule padding
# Only delay can be added. A group that comes out late stays late and is
# reported by the clock report.
set level_zero [mean [sink_latencies $unscheduled]]
puts [format "L0 %.3f ns over %d unscheduled core_clk pins" $level_zero [llength $unscheduled]]
foreach entry $schedule {
  lassign $entry group clock pattern offset
  set target [expr {$level_zero + $offset}]
  for {set round 0} {$round < 4} {incr round} {
    set by_net {}
    foreach pin $members($group) {
      dict lappend by_net [[net_of_pin $pin] getName] $pin
    }
    set padded 0
    dict for {net_name pins} $by_net {
      set need [expr {$target - [mean [sink_latencies $pins]]}]
      if {$need <= $pad_tolerance} {
        continue
      }
      incr padded [pad_pins $pins $need clock_schedule_$group]
    }
    if {$padded == 0} {
      break
    }
  }
  set values [sink_latencies $members($group)]
  if {[llength $values] > 0} {
    puts [format "group %s: plan %.3f ns, achieved %.3f to %.3f ns" $group $target \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# axi_clk against core_clk at the crossing registers
proc clock_pins_of {pins clock} {
  # clock pins of the registers of one clock that own the given pins
  set registers {}
  foreach inst [all_registers -clock $clock -cells -edge_triggered] {
    dict set registers [get_full_name $inst] 1
  }
  set result {}
  foreach pin $pins {
    set inst_name [file dirname [get_full_name $pin]]
    if {[dict exists $registers $inst_name]} {
      dict set result $inst_name 1
    }
  }
  set clock_pins {}
  foreach inst_name [dict keys $result] {
    lappend clock_pins {*}[lmap pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $inst_name]] \
      -filter "is_register_clock == 1"] {get_full_name $pin}]
  }
  return $clock_pins
}

proc input_pins_of {clock_pins} {
  set cells [get_cells [lmap pin $clock_pins {string map {[ \\[ ] \\]} [file dirname $pin]}]]
  return [get_pins -of_objects $cells -filter "direction == input"]
}

proc output_pins_of {clock_pins} {
  set cells [get_cells [lmap pin $clock_pins {string map {[ \\[ ] \\]} [file dirname $pin]}]]
  return [get_pins -of_objects $cells -filter "direction == output"]
}

proc crossing_sides {} {
  set axi_outputs [all_registers -clock axi_clk -output_pins -edge_triggered]
  set axi_inputs [all_registers -clock axi_clk -data_pins -edge_triggered]
  set core_capture [clock_pins_of [get_fanout -from $axi_outputs -endpoints_only -flat] core_clk]
  set core_launch [clock_pins_of [get_fanin -to $axi_inputs -startpoints_only -flat] core_clk]
  set axi_launch {}
  set axi_capture {}
  if {[llength $core_capture] > 0} {
    set axi_launch [clock_pins_of [get_fanin -to [input_pins_of $core_capture] -startpoints_only -flat] axi_clk]
  }
  if {[llength $core_launch] > 0} {
    set axi_capture [clock_pins_of [get_fanout -from [output_pins_of $core_launch] -endpoints_only -flat] axi_clk]
  }
  return [list [lsort -unique [concat $core_capture $core_launch]] [lsort -unique [concat $axi_launch $axi_capture]]]
}

if {[llength [get_clocks -quiet axi_clk]] == 1 && [dict exists $::clock_roots axi_clk]} {
  lassign [crossing_sides] core_side axi_side
  puts "crossing registers: [llength $core_side] on core_clk, [llength $axi_side] on axi_clk"
  if {[llength $core_side] > 0 && [llength $axi_side] > 0} {
    for {set round 0} {$round < 6} {incr round} {
      set need [expr {[mean [sink_latencies $core_side]] - [mean [sink_latencies $axi_side]]}]
      puts [format "axi_clk %.3f ns ahead of core_clk at the crossing" $need]
      if {$need <= $pad_tolerance} {
        break
      }
      # all of the axi_clk branch's drivers by the same amount
      set padded 0
      foreach branch $::clock_branches {
        lassign $branch name drivers
        if {$name eq "axi_clk"} {
          foreach driver $drivers {
            incr padded [pad_driver $driver $need clock_axi_delay]
          }
        }
      }
      if {$padded == 0} {
        break
      }
    }
  }
}

# Repairs would undo the balance and the schedule otherwise.
foreach name $::clock_pad_cells {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}
puts "clock schedule cells: [llength $::clock_pad_cells]"

# timing repair
# Setup first, then hold. Cells that the hold pass adds are renamed hold_*,
# so the hold buffer report can count them whatever the repair called them.
estimate_parasitics -placement
repair_timing_helper -setup
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing_helper -hold
set hold_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_cells
    if {![string match hold* [$inst getName]]} {
      $inst rename hold_[$inst getName]
    }
  }
}
puts "hold repair: $hold_cells new cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
