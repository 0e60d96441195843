# Metal fill of release 1.1's final database (release 1.2), a fill-only ECO
#
# Reads the start database, adds fill shapes on Metal1 to Metal5 and TopMetal1
# and writes 6_1_fill.odb with the start's SDC. No cell, wire, via or pin is
# touched: the stage stops if the counts of instances, nets, wires, block
# pins or obstructions differ from the start's when it ends.
#
# The shapes and spacings are the plan's (doc/plan.rst, Fill), taken from the
# kit's fill rules (SG13G2 layout rules, 5.18 Metal(n):filler and 5.23
# TopMetal1:filler):
#   Metal1 to Metal5  filler 1 to 5 um wide, 0.42 um from other filler and
#                     from drawn metal of the same layer
#   TopMetal1         filler 5 to 10 um wide, 3 um from other filler and from
#                     drawn TopMetal1
# Keep-outs, drawn as special wires of a temporary net, which the filler keeps
# its spacing to (it does not read block obstructions), and removed with the
# net before the database is written:
#   die edge          a band along the outline on every filled layer, so that
#                     the chip's fill outside keeps the filler spacing to ours
#   block pins        each signal pin's shape grown on its layer, so that the
#                     chip's router reaches the pin past no fill
#   clock wires       each wire of a clock net grown on its layer, so that fill
#                     adds less to insertion delay and skew; the timer finds the
#                     clock nets from the constraints of both modes
# The macros' own obstructions on Metal1 to Metal4 keep fill out of the SRAMs
# on those layers; on Metal5 and TopMetal1 they have none, and fill there
# keeps its spacing to the grid's straps over them.

set results_dir $::env(RESULTS_DIR)
read_db $::env(FILL_START_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# plan, Fill: per layer the filler sizes as {width height} in um, largest
# first, the space between fillers, the space to drawn metal, and the
# keep-out bands
set filled_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set gds_layer {Metal1 8 Metal2 10 Metal3 30 Metal4 50 Metal5 67 TopMetal1 126}
# Horizontal layers take shapes long in x, vertical ones long in y, so that
# narrow gaps between wires of the preferred direction still take fill.
# Each size fills what the larger ones left, on its own grid.
set sizes_horizontal {{5.0 5.0} {5.0 3.0} {5.0 2.0} {5.0 1.0} {3.0 1.0} {2.0 1.0} {1.0 1.0}}
set sizes_vertical {{5.0 5.0} {3.0 5.0} {2.0 5.0} {1.0 5.0} {1.0 3.0} {1.0 2.0} {1.0 1.0}}
set rule [dict create]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set dir [[$tech findLayer $layer] getDirection]
  dict set rule $layer sizes [expr {$dir eq "HORIZONTAL" ? $sizes_horizontal : $sizes_vertical}]
  dict set rule $layer space_fill $::env(FILL_SPACE)
  dict set rule $layer space_metal [dict get $::env(FILL_SPACE_METAL) $layer]
  dict set rule $layer edge $::env(FILL_EDGE)
}
dict set rule TopMetal1 sizes {{10.0 10.0} {5.0 10.0} {5.0 5.0}}
dict set rule TopMetal1 space_fill 3.0
dict set rule TopMetal1 space_metal [dict get $::env(FILL_SPACE_METAL) TopMetal1]
dict set rule TopMetal1 edge 3.0
set pin_keepout $::env(FILL_PIN_KEEPOUT)
set clock_keepout $::env(FILL_CLOCK_KEEPOUT)

proc counts {block} {
  set wires 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wires }
  }
  return [list insts [llength [$block getInsts]] nets [llength [$block getNets]] wires $wires \
    bterms [llength [$block getBTerms]] obstructions [llength [$block getObstructions]] \
    fills [llength [$block getFills]]]
}
set start [counts $block]
puts "fill: start $start"
if {[dict get $start fills] != 0} {
  utl::error FLW 960 "fill: the start database already holds fill"
}

# the rules file that the filler reads
proc write_rules {path} {
  global rule filled_layers gds_layer
  set channel [open $path w]
  puts $channel "{\n  \"layers\": {"
  set items {}
  foreach layer $filled_layers {
    set widths [join [lmap s [dict get $rule $layer sizes] {lindex $s 0}] ", "]
    set heights [join [lmap s [dict get $rule $layer sizes] {lindex $s 1}] ", "]
    lappend items [format {    "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
      "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
      $layer [dict get $gds_layer $layer] $layer [dict get $rule $layer edge] $widths $heights \
      [dict get $rule $layer space_fill] [dict get $rule $layer space_metal]]
  }
  puts $channel [join $items ",\n"]
  puts $channel "  },\n  \"outline\": {\"layer\": 189, \"datatype\": 0}\n}"
  close $channel
}
set rules_file $results_dir/fill_rules.json
write_rules $rules_file

# keep-outs
set keepout_net [odb::dbNet_create $block fill_keepout]
$keepout_net setSpecial
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
proc keepout {layer x0 y0 x1 y1} {
  global keepout_wire
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  odb::dbSBox_create $keepout_wire $tech_layer $x0 $y0 $x1 $y1 STRIPE
}
set die [$block getDieArea]
set n_edge 0
foreach layer $filled_layers {
  # The filler keeps space_metal from a keep-out, so the band is drawn that
  # much narrower.
  set band [ord::microns_to_dbu [expr {[dict get $rule $layer edge] - [dict get $rule $layer space_metal]}]]
  if {$band > 0} {
    keepout $layer [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]
    keepout $layer [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]
    keepout $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]
    keepout $layer [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]
    incr n_edge 4
  }
}
set n_pin 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set grow [ord::microns_to_dbu [expr {$pin_keepout - [dict get $rule $layer space_metal]}]]
      keepout $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
      incr n_pin
    }
  }
}
# The clock network is the timer's: every net from a clock's source to the
# clock pins, in both modes, including the trunk and the roots, which the
# database does not mark as clock nets. The list is kept for the capacitance
# report.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
set clock_names {}
foreach sdc [list $::env(ECO_FUNC_SDC) $::env(ECO_SHIFT_SDC)] {
  read_sdc $sdc
  foreach net [sta::find_all_clk_nets] {
    lappend clock_names [get_full_name $net]
  }
}
set clock_names [lsort -unique $clock_names]
set channel [open $results_dir/clock_nets.txt w]
puts $channel [join $clock_names \n]
close $channel
set n_clock 0
set clock_nets 0
foreach name $clock_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 963 "fill: clock net $name is not in the database"
  }
  if {[$net getWire] eq "NULL"} { continue }
  incr clock_nets
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} { continue }
    set layer [[$shape getTechLayer] getName]
    if {![dict exists $rule $layer]} { continue }
    set grow [ord::microns_to_dbu [expr {$clock_keepout - [dict get $rule $layer space_metal]}]]
    if {$grow <= 0} { continue }
    keepout $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
      [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]
    incr n_clock
  }
}
puts "fill: keep-outs: $n_edge edge bands, $n_pin pin shapes, $n_clock wire shapes of $clock_nets clock nets"

density_fill -rules $rules_file

odb::dbNet_destroy $keepout_net

# report and check: area per layer and per shape size, and no fill inside a
# macro's outline on the layers where the macro has obstructions
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
# Each filler's centre also places it in a region: within 15 um of the die
# edge, within 25 um of a macro's outline (its 20 um keep-out and the
# channels), or the core.
proc region_of {x y} {
  global die macros
  set edge [ord::microns_to_dbu 15]
  if {$x < [$die xMin] + $edge || $y < [$die yMin] + $edge || $x > [$die xMax] - $edge || $y > [$die yMax] - $edge} {
    return edge
  }
  set halo [ord::microns_to_dbu 25]
  foreach box $macros {
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return macros
    }
  }
  return core
}
set area [dict create]
set count [dict create]
set by_size [dict create]
set by_region [dict create]
set in_macros 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set r [$fill getRect]
  dict incr count $layer
  set w [expr {([$r xMax] - [$r xMin]) / 1000.0}]
  set h [expr {([$r yMax] - [$r yMin]) / 1000.0}]
  set a [expr {$w * $h}]
  dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] + $a : $a}]
  set size [format "%gx%g" $w $h]
  set key [list $layer $size]
  dict set by_size $key [expr {[dict exists $by_size $key] ? [dict get $by_size $key] + $a : $a}]
  set key [list $layer [expr {$w == 5.0 && $h == 5.0 ? "5x5" : "other"}] \
    [region_of [expr {([$r xMin] + [$r xMax]) / 2}] [expr {([$r yMin] + [$r yMax]) / 2}]]]
  dict set by_region $key [expr {[dict exists $by_region $key] ? [dict get $by_region $key] + $a : $a}]
  if {$layer in {Metal1 Metal2 Metal3 Metal4}} {
    foreach box $macros {
      if {[$r xMax] > [$box xMin] && [$r xMin] < [$box xMax] && [$r yMax] > [$box yMin] && [$r yMin] < [$box yMax]} {
        incr in_macros
        break
      }
    }
  }
}
if {$in_macros > 0} {
  utl::error FLW 964 "fill: $in_macros fill shapes on Metal1 to Metal4 inside a macro's outline"
}
set die_area [expr {[$die dx] / 1000.0 * [$die dy] / 1000.0}]
foreach layer $filled_layers {
  if {![dict exists $count $layer]} {
    utl::error FLW 961 "fill: no fill on $layer"
  }
  puts [format "fill: %-9s %7d shapes %10.0f um2, %4.1f%% of the die" $layer [dict get $count $layer] \
    [dict get $area $layer] [expr {100.0 * [dict get $area $layer] / $die_area}]]
  set sizes {}
  foreach key [dict keys $by_size] {
    if {[lindex $key 0] eq $layer} {
      lappend sizes [format "%s %.1f%%" [lindex $key 1] [expr {100.0 * [dict get $by_size $key] / $die_area}]]
    }
  }
  puts "fill: $layer by size (um, % of the die): [join $sizes {, }]"
  set regions {}
  foreach shape {5x5 other} {
    foreach region {core macros edge} {
      set key [list $layer $shape $region]
      set a [expr {[dict exists $by_region $key] ? [dict get $by_region $key] : 0.0}]
      lappend regions [format "%s %s %.1f%%" $shape $region [expr {100.0 * $a / $die_area}]]
    }
  }
  puts "fill: $layer by region (% of the die): [join $regions {, }]"
}
set end [counts $block]
foreach key {insts nets wires bterms obstructions} {
  if {[dict get $start $key] != [dict get $end $key]} {
    utl::error FLW 962 "fill: $key changed from [dict get $start $key] to [dict get $end $key]"
  }
}
puts "fill: end $end"

write_db $results_dir/6_1_fill.odb
file copy -force $::env(FILL_START_SDC) $results_dir/6_1_fill.sdc
