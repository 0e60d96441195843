# Pins by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# clocks, resets and test at the west end of the south edge
# core_clk is fixed 10 um from the corner, next to the chip's clock pad, and
# the other clocks and resets follow it eastwards.
place_pin -pin_name core_clk -layer Metal2 -location {10.08 0.36} -pin_size {0.2 0.72}
set south_west [list scan_clk axi_clk core_rst_n axi_aresetn scan_mode scan_en \
  {*}[port_names {scan_in* scan_out*}]]
set_io_pin_constraint -group -order -region bottom:15-80 -pin_names $south_west

# AXI4-Lite on the south edge, west of the capture banks
set capture_west [expr {$die_width / 2 - 440.0}]
set axi_ports [port_names s_axi_*]
set_io_pin_constraint -group -order -region bottom:90-[expr {$capture_west - 10}] \
  -pin_names $axi_ports

# converter on the west edge
set adc_ports [list adc_dclk adc_rst_n {*}[port_names {adc_i* adc_q*}]]
set_io_pin_constraint -group -order \
  -region left:[expr {0.3 * $die_height}]-[expr {0.7 * $die_height}] -pin_names $adc_ports

# frame synchronizer on the east edge, below the survivor banks
set fs_ports [port_names fs_*]
set_io_pin_constraint -group -order \
  -region right:[expr {0.1 * $die_height}]-[expr {0.4 * $die_height}] -pin_names $fs_ports

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
