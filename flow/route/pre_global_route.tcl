# Routing capacity and clock trunk layers before global routing

# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
# These values apply to routing only; the placer keeps the flow's own. With
# 0.65 on Metal2 and 0.15 on Metal4, single gcell edges in the equalizer stayed
# one track over with free tracks beneath, so routing takes 0.6 and 0.1.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5-TopMetal1 0.15

# trunk nets from the clock tree stage
set ::clock_trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^(core_clk|axi_clk|adc_dclk)_(root|trunk)[0-9]*$} $name] ||
      [string match core_clk_quadrant_* $name]} {
    lappend ::clock_trunk_nets $name
  }
}
puts "clock trunk nets: [llength $::clock_trunk_nets]"
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
  source $::env(CLOCK_TRUNK_TCL)
}
