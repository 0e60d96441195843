# core_clk trunk, quadrant taps and the list of nets for the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set sram_cell sg13g2_buf_8
set trunk_step_um 300.0
set trunk_ndr clock_trunk

proc clock_port_root {block port_name} {
  # The port drives the root mux of its domain. Return the mux output net, or
  # the port net itself where the clock has no mux.
  set port_net [[$block findBTerm $port_name] getNet]
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_mux2* [$master getName]]} {
      return [list [$iterm getInst] [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return [list {} $port_net]
}

proc pin_location {block port_name} {
  set bterm [$block findBTerm $port_name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}

proc add_buffer {args} {
  # insert_buffer returns the new instance and appends a number to the names
  set inst [insert_buffer {*}$args]
  set block [ord::get_db_block]
  lappend ::clock_trunk_cells [get_full_name $inst]
  return [$block findInst [get_full_name $inst]]
}

# core and pin
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
lassign [pin_location $block core_clk] pin_x pin_y
set pin_x [expr {$pin_x / double($dbu)}]
set pin_y [expr {$pin_y / double($dbu)}]

# Keep the root buffer and the first trunk buffer inside the core, near the pin.
set start_x [expr {max($pin_x, [$core xMin] / double($dbu) + 10.0)}]
set start_y [expr {max($pin_y, [$core yMin] / double($dbu) + 10.0)}]

# root mux beside the pin
set ::clock_trunk_cells {}
lassign [clock_port_root $block core_clk] core_mux root_net
if {$core_mux ne ""} {
  $core_mux setLocation [expr {round($start_x * $dbu)}] [expr {round($start_y * $dbu)}]
  $core_mux setPlacementStatus PLACED
}

# root buffer
set root_buffer [add_buffer -net [$root_net getName] -buffer_cell $trunk_cell \
  -location [list $start_x $start_y] -buffer_name core_clk_root -net_name core_clk_root]
set trunk_nets [list [[output_net $root_buffer] getName]]

# trunk to the centre
set trunk_length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set steps [expr {max(1, int(ceil($trunk_length / $trunk_step_um)))}]
set last_net [output_net $root_buffer]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$start_x + ($centre_x - $start_x) * $step / $steps}]
  set y [expr {$start_y + ($centre_y - $start_y) * $step / $steps}]
  set buffer [add_buffer -net [$last_net getName] -buffer_cell $trunk_cell \
    -location [list $x $y] -buffer_name core_clk_trunk -net_name core_clk_trunk]
  set last_net [output_net $buffer]
  lappend trunk_nets [$last_net getName]
}
set centre_net $last_net

# quadrant of each sink
# Macro clock pins leave the leaf trees. Each quadrant that holds SRAMs gets
# one buffer of its own from the centre, so the schedule can start them early.
foreach quadrant {sw se nw ne} {
  set leaf_pins($quadrant) {}
  set macro_pins($quadrant) {}
}
foreach iterm [sink_pins $centre_net] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins($quadrant) $iterm
    lappend macro_x($quadrant) $x
    lappend macro_y($quadrant) $y
  } else {
    lappend leaf_pins($quadrant) $iterm
  }
}

# quadrant taps
set half_width [expr {([$core xMax] - [$core xMin]) / 4.0 / $dbu}]
set half_height [expr {([$core yMax] - [$core yMin]) / 4.0 / $dbu}]
set tap_nets {}
foreach quadrant {sw se nw ne} {
  if {[llength $leaf_pins($quadrant)] == 0} {
    continue
  }
  set x [expr {$centre_x + ([string index $quadrant 1] eq "w" ? -$half_width : $half_width)}]
  set y [expr {$centre_y + ([string index $quadrant 0] eq "s" ? -$half_height : $half_height)}]
  set pins [lmap iterm $leaf_pins($quadrant) {iterm_name $iterm}]
  set tap [add_buffer -load_pins [get_pins $pins] -buffer_cell $tap_cell \
    -location [list $x $y] -buffer_name core_clk_tap_$quadrant -net_name core_clk_tap_$quadrant]
  lappend tap_nets [[output_net $tap] getName]
  lappend trunk_nets [[output_net $tap] getName]
}

# SRAM branches
set sram_nets {}
foreach quadrant {sw se nw ne} {
  if {[llength $macro_pins($quadrant)] == 0} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$macro_x($quadrant)] + [tcl::mathfunc::max {*}$macro_x($quadrant)]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$macro_y($quadrant)] + [tcl::mathfunc::max {*}$macro_y($quadrant)]) / 2.0}]
  # stay on the core side of the macros' keep-out
  set x [expr {($x + $centre_x) / 2.0}]
  set y [expr {($y + $centre_y) / 2.0}]
  set pins [lmap iterm $macro_pins($quadrant) {iterm_name $iterm}]
  set branch [add_buffer -load_pins [get_pins $pins] -buffer_cell $sram_cell \
    -location [list $x $y] -buffer_name core_clk_sram_$quadrant -net_name core_clk_sram_$quadrant]
  lappend sram_nets [[output_net $branch] getName]
}

# trunk wiring rule
create_ndr -name $trunk_ndr -spacing *2 -width *2
foreach name $trunk_nets {
  assign_ndr -ndr $trunk_ndr -net $name
}
set ::clock_trunk_nets $trunk_nets

# Repairs would resize or remove the placed trunk otherwise.
foreach name $::clock_trunk_cells {
  set_dont_touch [get_cells $name]
}
if {$core_mux ne ""} {
  set_dont_touch [get_cells [$core_mux getName]]
}
set ::clock_sram_nets $sram_nets

# nets for the tree builder
# The builder makes trees only below the listed nets, so the taps, the other
# domains' roots and every gated branch below them are listed.
set tree_nets $tap_nets
set ::clock_roots {}
foreach port_name {axi_clk adc_dclk} {
  if {[$block findBTerm $port_name] ne "NULL"} {
    set net_name [[lindex [clock_port_root $block $port_name] 1] getName]
    dict set ::clock_roots $port_name $net_name
    lappend tree_nets $net_name
  }
}
set pending $tree_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  foreach iterm [sink_pins $net] {
    set inst [$iterm getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      set gated [[output_net $inst] getName]
      lappend tree_nets $gated
      lappend pending $gated
    }
  }
}
set ::clock_tree_nets $tree_nets

set cluster_size 8
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  set cluster_size $::env(CTS_CLUSTER_SIZE)
}
set buffer_distance 150
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  set buffer_distance $::env(CTS_BUF_DISTANCE)
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $cluster_size \
  -distance_between_buffers $buffer_distance -balance_levels -repair_clock_nets \
  -apply_ndr none -clk_nets $tree_nets]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_EXTRA_ARGS)
}

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

puts "clock trunk: [llength $trunk_nets] nets, taps [llength $tap_nets], SRAM branches [llength $sram_nets]"
puts "clock tree nets: $tree_nets"
