# Macro placement from the data flow

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# Snap down to the site grid from the core's corner, which also keeps every
# macro on the manufacturing grid.
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# survivor banks
# Two facing pairs in the northeast corner. The north pair keeps its pins on
# the south edge (R0), the pair below is mirrored (MX) so its pins face north,
# and the DOUT registers sit in the channel between them.
set bank_gap 30.4
set pair_channel 80.0
set survivor_width 236.8
set survivor_height 118.78
set east_x [snap [expr {$core_right - $survivor_width}] $core_left $site_width]
set west_x [snap [expr {$east_x - $bank_gap - $survivor_width}] $core_left $site_width]
set north_y [snap [expr {$core_top - $survivor_height}] $core_bottom $row_height]
set south_y [snap [expr {$north_y - $pair_channel - $survivor_height}] $core_bottom $row_height]
place_at [macro_named u_traceback.u_bank0.*] $west_x $north_y R0
place_at [macro_named u_traceback.u_bank1.*] $east_x $north_y R0
place_at [macro_named u_traceback.u_bank2.*] $west_x $south_y MX
place_at [macro_named u_traceback.u_bank3.*] $east_x $south_y MX

# capture banks
# Side by side in the middle of the south edge, mirrored so the pins face
# capture and axi_regs above them.
set capture_width 416.64
set capture_span [expr {2 * $capture_width + $bank_gap}]
set capture_x [snap [expr {($core_left + $core_right - $capture_span) / 2}] $core_left $site_width]
set capture_x1 [snap [expr {$capture_x + $capture_width + $bank_gap}] $core_left $site_width]
place_at [macro_named u_capture.u_bank0.*] $capture_x $core_bottom MX
place_at [macro_named u_capture.u_bank1.*] $capture_x1 $core_bottom MX
