# core_clk trunk, quadrant taps, clock gate drivers and the nets for the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set trunk_cell sg13g2_buf_16
set tap_cell sg13g2_buf_16
set driver_cell sg13g2_buf_8
set trunk_step_um 500.0
set trunk_ndr clock_trunk

# Hook scripts run inside a proc, so what the procs and the later hooks share is global.
set ::clock_trunk_cells {}
set ::clock_trunk_nets {}
set ::clock_tree_nets {}
set ::clock_branches {}
set ::clock_roots {}

proc clock_port_root {block port_name} {
  # The port drives the root mux of its domain. Return the mux and its output
  # net, or no mux and the port net where the clock has none.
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

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}

proc is_clock_gate {iterm} {
  return [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
}

proc add_buffer {cell name location pins} {
  # insert_buffer appends a number to the names it is given
  set pin_objects [get_pins [lmap iterm $pins {string map {[ \\[ ] \\]} [iterm_name $iterm]}]]
  set inst [insert_buffer -load_pins $pin_objects -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend ::clock_trunk_cells [$db_inst getName]
  return $db_inst
}

proc split_branch {net name} {
  # Registers go below a tap buffer, for the tree builder. Clock gates get
  # drivers of their own, at most eight gates each, so that the gated trees
  # start as early as the registers' leaves and the two can be balanced.
  set registers {}
  set gates {}
  foreach iterm [loads_of $net] {
    if {[is_clock_gate $iterm]} {
      lappend gates [list $iterm [lindex [iterm_centre $iterm] 0]]
    } else {
      lappend registers $iterm
    }
  }
  set drivers {}
  if {[llength $registers] > 0} {
    set tap [add_buffer $::tap_cell_name ${name}_tap [centroid $registers] $registers]
    lappend ::clock_tree_nets [[output_net $tap] getName]
    lappend drivers [$tap getName]
  }
  set gates [lsort -real -index 1 $gates]
  set groups [expr {int(ceil([llength $gates] / 8.0))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $gates [expr {$group * 8}] [expr {$group * 8 + 7}]] {lindex $entry 0}]
    set driver [add_buffer $::driver_cell_name ${name}_gates [centroid $members] $members]
    lappend drivers [$driver getName]
    foreach iterm $members {
      lappend ::clock_tree_nets [[output_net [$iterm getInst]] getName]
    }
  }
  lappend ::clock_branches [list $name $drivers]
}

proc build_trunk {name start end net} {
  # placed buffers every trunk step from start to end, each driving the next
  lassign $start start_x start_y
  lassign $end end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set steps [expr {max(1, int(ceil($length / $::trunk_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$start_x + ($end_x - $start_x) * $step / $steps}]
    set y [expr {$start_y + ($end_y - $start_y) * $step / $steps}]
    set buffer [add_buffer $::trunk_cell_name ${name}_trunk [list $x $y] [loads_of $net]]
    set net [output_net $buffer]
    lappend ::clock_trunk_nets [$net getName]
  }
  return $net
}

set ::tap_cell_name $tap_cell
set ::trunk_cell_name $trunk_cell
set ::trunk_step $trunk_step_um
set ::driver_cell_name $driver_cell

# core and pin
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
lassign [pin_location $block core_clk] pin_x pin_y
set start_x [expr {min(max($pin_x / double($dbu), [$core xMin] / double($dbu) + 10.0), [$core xMax] / double($dbu) - 10.0)}]
set start_y [expr {min(max($pin_y / double($dbu), [$core yMin] / double($dbu) + 10.0), [$core yMax] / double($dbu) - 10.0)}]

# root mux and root buffer beside the pin
lassign [clock_port_root $block core_clk] core_mux root_net
set clock_muxes {}
if {$core_mux ne ""} {
  lappend clock_muxes $core_mux
  $core_mux setLocation [expr {round($start_x * $dbu)}] [expr {round($start_y * $dbu)}]
  $core_mux setPlacementStatus PLACED
}
set buffer [add_buffer $trunk_cell core_clk_root [list $start_x $start_y] [loads_of $root_net]]
set last_net [output_net $buffer]
lappend ::clock_trunk_nets [$last_net getName]

# trunk to the centre
set last_net [build_trunk core_clk [list $start_x $start_y] [list $centre_x $centre_y] $last_net]
set centre_net $last_net

# quadrants
# Macro clock pins leave the quadrant trees. Each quadrant that holds SRAMs
# gets a branch of its own from the centre, so the schedule can start them early.
foreach quadrant {sw se nw ne} {
  set quadrant_pins($quadrant) {}
  set macro_pins($quadrant) {}
}
foreach iterm [loads_of $centre_net] {
  lassign [iterm_centre $iterm] x y
  set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins($quadrant) $iterm
  } else {
    lappend quadrant_pins($quadrant) $iterm
  }
}

set quarter_width [expr {([$core xMax] - [$core xMin]) / 4.0 / $dbu}]
set quarter_height [expr {([$core yMax] - [$core yMin]) / 4.0 / $dbu}]
set ::clock_quadrant_drivers {}
foreach quadrant {sw se nw ne} {
  if {[llength $quadrant_pins($quadrant)] == 0} {
    continue
  }
  set x [expr {$centre_x + ([string index $quadrant 1] eq "w" ? -$quarter_width : $quarter_width)}]
  set y [expr {$centre_y + ([string index $quadrant 0] eq "s" ? -$quarter_height : $quarter_height)}]
  set driver [add_buffer $trunk_cell core_clk_quadrant_$quadrant [list $x $y] $quadrant_pins($quadrant)]
  lappend ::clock_quadrant_drivers [$driver getName]
  lappend ::clock_trunk_nets [[output_net $driver] getName]
  split_branch [output_net $driver] core_clk_$quadrant
}

set ::clock_sram_drivers {}
foreach quadrant {sw se nw ne} {
  if {[llength $macro_pins($quadrant)] == 0} {
    continue
  }
  # halfway between the centre and the macros, clear of their keep-out
  lassign [centroid $macro_pins($quadrant)] x y
  set location [list [expr {($x + $centre_x) / 2.0}] [expr {($y + $centre_y) / 2.0}]]
  set driver [add_buffer $driver_cell core_clk_sram_$quadrant $location $macro_pins($quadrant)]
  lappend ::clock_sram_drivers [$driver getName]
}

# other domains
foreach port_name {axi_clk adc_dclk} {
  if {[$block findBTerm $port_name] eq "NULL"} {
    continue
  }
  # mux and a root buffer at the pin, as for core_clk, so that the long wire
  # to the registers is driven by a strong cell
  lassign [clock_port_root $block $port_name] mux net
  lassign [pin_location $block $port_name] x y
  set x [expr {min(max($x / double($dbu), [$core xMin] / double($dbu) + 10.0), [$core xMax] / double($dbu) - 10.0)}]
  set y [expr {min(max($y / double($dbu), [$core yMin] / double($dbu) + 10.0), [$core yMax] / double($dbu) - 10.0)}]
  if {$mux ne ""} {
    $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $mux setPlacementStatus PLACED
    lappend clock_muxes $mux
  }
  set buffer [add_buffer $trunk_cell ${port_name}_root [list $x $y] [loads_of $net]]
  set net [output_net $buffer]
  lappend ::clock_trunk_nets [$net getName]

  # axi_clk is balanced against core_clk, so its long wire to the registers'
  # centroid gets a repeated trunk on the trunk layers too, which both
  # estimates price alike. adc_dclk stays as short as it can for input hold.
  lassign [centroid [loads_of $net]] end_x end_y
  if {$port_name eq "axi_clk" && abs($end_x - $x) + abs($end_y - $y) > $trunk_step_um} {
    set net [build_trunk $port_name [list $x $y] [list $end_x $end_y] $net]
  }
  dict set ::clock_roots $port_name [$net getName]
  split_branch $net $port_name
}

# scan_clk root
# The flow's port buffer on scan_clk is a buf_1 and feeds all three root muxes,
# which stand up to 300 um apart, so it becomes a strong buffer that repairs
# leave alone.
set scan_root {}
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend scan_root $inst
  }
}
if {[llength $scan_root] != 1} {
  utl::error FLW 930 "expected one port buffer on scan_clk, found [llength $scan_root]"
}
set scan_root [lindex $scan_root 0]
$scan_root swapMaster [[ord::get_db] findMaster $driver_cell]
lappend ::clock_trunk_cells [$scan_root getName]
utl::info FLW 931 "scan_clk root [$scan_root getName] is now $driver_cell"

# trunk wiring rule
create_ndr -name $trunk_ndr -spacing *2 -width *2
foreach name $::clock_trunk_nets {
  assign_ndr -ndr $trunk_ndr -net $name
}

# Repairs would resize or remove the placed trunk otherwise.
foreach name $::clock_trunk_cells {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
}
foreach mux $clock_muxes {
  set_dont_touch [get_cells [$mux getName]]
}

# tree builder
# It makes trees only below the listed nets: the register taps and the gated
# clocks. The kit's fanout limit of 8 binds the leaves too.
set cluster_size 8
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  set cluster_size $::env(CTS_CLUSTER_SIZE)
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $cluster_size \
  -balance_levels -repair_clock_nets -apply_ndr none -clk_nets $::clock_tree_nets]
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend ::env(CTS_ARGS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(CTS_EXTRA_ARGS)
}

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}

puts "clock trunk: [llength $::clock_trunk_nets] nets, [llength $::clock_quadrant_drivers] quadrants,\
  [llength $::clock_sram_drivers] SRAM branches, [llength $::clock_branches] branches"
puts "clock tree nets: $::clock_tree_nets"
