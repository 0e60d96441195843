# One clock gate per quadrant, then the trunk of release 1.x

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc quadrant_of {inst centre_x centre_y} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
}

# Each gate keeps the quadrant that holds most of its registers. Every other
# quadrant with at least eight of them gets a copy of the gate on the same
# clock, enable and test enable, placed at the centre of its registers there.
set min_copy_loads 8
set kept 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set by_quadrant [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_quadrant [quadrant_of [$iterm getInst] $centre_x $centre_y] $iterm
    }
  }
  if {[dict size $by_quadrant] < 2} {
    continue
  }
  set home ""
  dict for {quadrant loads} $by_quadrant {
    if {$home eq "" || [llength $loads] > [llength [dict get $by_quadrant $home]]} {
      set home $quadrant
    }
  }
  dict for {quadrant loads} $by_quadrant {
    if {$quadrant eq $home} {
      continue
    }
    # A copy serves eight registers at least; fewer stay on the home gate,
    # whose leaf tree then crosses the quadrant line.
    if {[llength $loads] < $min_copy_loads} {
      dict lappend by_quadrant $home {*}$loads
      incr kept [llength $loads]
      continue
    }
    set name [$gate getName]_$quadrant
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $copy setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $copy setPlacementStatus PLACED
    incr copies
    puts "clock gate $name: [llength $loads] registers in quadrant $quadrant"
  }
  set loads [dict get $by_quadrant $home]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $gate setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}
global_connect
puts "clock gates: [llength $gates] gates, $copies copies for other quadrants,\
  $kept registers left on their home gate across a quadrant line"

source $::env(PROJECT_DIR)/flow/cts/trunk.tcl
