# Release 2.0's clock tree stage: the shared schedule and repair, then the
# converter tree's floor

source [file join $::env(PROJECT_DIR) flow cts schedule.tcl]

# converter tree floor
# In shift mode scan_clk reaches every register through its domain's root
# mux, and sign-off holds each port register within 1.2 ns of their mean
# arrival. The converter's landing registers end the short adc_dclk tree, so
# the whole tree is delayed at its branch drivers to 1.0 ns below the core's
# unscheduled registers. The converter inputs lose as much hold, of the
# 0.8 ns or so that they have.
set adc_pins {}
foreach pin [all_registers -clock adc_dclk -clock_pins -edge_triggered] {
  lappend adc_pins [get_full_name $pin]
}
set adc_floor [expr {[mean [sink_latencies [unscheduled_core_pins $scheduled]]] - 1.0}]
set adc_pad_cells [llength $::clock_pad_cells]
for {set round 0} {$round < 4} {incr round} {
  set need [expr {$adc_floor - [mean [sink_latencies $adc_pins]]}]
  puts [format "adc_dclk registers %.3f ns below their floor of %.3f ns" $need $adc_floor]
  if {$need <= $pad_tolerance} {
    break
  }
  set padded 0
  foreach branch $::clock_branches {
    lassign $branch name drivers
    if {$name eq "adc_dclk"} {
      foreach driver $drivers {
        incr padded [pad_driver $driver $need clock_adc_delay]
      }
    }
  }
  if {$padded == 0} {
    break
  }
}
foreach name [lrange $::clock_pad_cells $adc_pad_cells end] {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}
puts "converter tree cells: [expr {[llength $::clock_pad_cells] - $adc_pad_cells}]"

# hold repair of the converter inputs
estimate_parasitics -placement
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
puts "hold repair after the converter floor: $hold_cells new cells"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
