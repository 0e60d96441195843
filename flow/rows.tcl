# Keep-outs round the macros

# Rows are cut 20 um round every macro, which is the keep-out for cells.
set halo $::env(MACRO_HALO_UM)
cut_rows -halo_width_x $halo -halo_width_y $halo

# soft blockages between neighbouring macros
# The global placer would otherwise spill logic into the gaps between banks
# that share an edge, where only repair buffers belong.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set reach [ord::microns_to_dbu [expr {2 * $halo + 1}]]
foreach first $macros {
  foreach second $macros {
    if {[$first xMax] > [$second xMin] || [$second xMin] - [$first xMax] > $reach} continue
    set bottom [expr {max([$first yMin], [$second yMin])}]
    set top [expr {min([$first yMax], [$second yMax])}]
    if {$top <= $bottom} continue
    set blockage [odb::dbBlockage_create $block [$first xMax] $bottom [$second xMin] $top]
    $blockage setSoft
  }
}
