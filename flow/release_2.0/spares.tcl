# Spare cells, placed with the design
# The plan's groups and kinds are release 1.3's (doc/plan.rst, Spare cells
# and port diodes). Cells go to their group centre and detailed placement
# legalises them; gates and tie cells are kept from repair.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# group centres
# Eight columns and four rows over the core, then the groups over the control
# logic. A centre inside a macro or its keep-out moves to the nearer edge of
# the keep-out in y.
set keepout [ord::microns_to_dbu $::env(SPARE_MACRO_KEEPOUT)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}
set columns 8
set rows 4
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set centres {}
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
    foreach box $macros {
      lassign $box x_low y_low x_high y_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        set y [expr {$y - $y_low < $y_high - $y ? $y_low : $y_high}]
      }
    }
    lappend centres [list $x $y]
  }
}
foreach {x y} $::env(SPARE_CONTROL_CENTRES) {
  lappend centres [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

# clock of each register
# The domain is the one the scan stitching found, by the root mux that the
# clock pin leads back to. A spare flop goes on its domain's root net, the
# mux output, so the tree builder clocks it as any other sink.
set root_nets {}
foreach inst [$block getInsts] {
  foreach {mux domain} $::domain_of_mux {
    if {[string match "*.${mux}.*" [$inst getName]]} {
      dict set root_nets $domain [[$inst findITerm X] getNet]
    }
  }
}
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [clock_domain $inst]]
}
puts "spare: [llength $centres] groups, root nets of [join [dict keys $root_nets] {, }]"

# spares, tie cells eight loads each
set kinds {
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1
  nand3 sg13g2_nand3_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 a22oi sg13g2_a22oi_1
  xnor2 sg13g2_xnor2_1 mux2 sg13g2_mux2_1 buf4 sg13g2_buf_4 flop sg13g2_sdfrbpq_1
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_loads 8
set radius [ord::microns_to_dbu 100]
set step [ord::microns_to_dbu 6]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set count 0
set group 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set prefix [format spare_g%02d $group]
  set members {}
  set inputs {}
  foreach {kind master_name} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && !($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend inputs $iterm
      }
    }
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    set tie_inst [odb::dbInst_create $block $tie_master ${prefix}_tie$tie]
    set net [odb::dbNet_create $block ${prefix}_tie${tie}_lo]
    [$tie_inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend members $tie_inst
    incr tie
  }

  # The flop takes the clock of most registers within 100 um, or within
  # 300 um where a centre has none that near.
  set votes {}
  foreach reach [list $radius [expr {3 * $radius}]] {
    foreach register $registers {
      lassign $register x y domain
      if {$domain ne "" && abs($x - $centre_x) + abs($y - $centre_y) < $reach} {
        dict incr votes $domain
      }
    }
    if {[dict size $votes] > 0} { break }
  }
  if {[dict size $votes] == 0} {
    utl::error FLW 980 "spare: no register within 300 um of group $group"
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  [[lindex $members 11] findITerm CLK] connect [dict get $root_nets $clock]

  # four by four around the centre, for the legaliser
  set index 0
  foreach inst $members {
    $inst setLocation [expr {$centre_x + ($index % 4 - 2) * $step}] [expr {$centre_y + ($index / 4 - 2) * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
    if {![string match *_flop [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  incr count [llength $members]
  puts "spare: group $group at ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y]) um, flop on $clock"
  incr group
}

global_connect
puts "spare: $count spare and tie cells in $group groups"
