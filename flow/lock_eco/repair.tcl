# Timing repair of the patched lock detector, then fill

set results_dir $::env(RESULTS_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LOCK_ECO_DIR)/confine.tcl
read_db $results_dir/6_2_patch_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc extract {} {
  # Extracted values reach the timer through a SPEF file.
  set spef $::env(RESULTS_DIR)/lock_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# modes, as the release 1.0 ECO times them
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
extract

set ::clock_tree_built 1
read_sdc -mode func $::env(ECO_FUNC_SDC)
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set scenes [lmap scene [sta::scenes] {$scene name}]
proc report_scenes {when} {
  foreach scene $::scenes {
    puts "$when $scene: setup [format %.3f [worst_slack -max -scene $scene]] ns,\
      hold [format %.3f [worst_slack -min -scene $scene]] ns"
  }
}
report_scenes before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# snapshot of the placement
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

# Repair works only on the patch: cells of release 1.0 keep their size and
# place, and only nets that the patch changed take buffers. Otherwise hold
# repair also pads endpoints elsewhere that meet hold narrowly. The rest is
# held with dont_touch, which is lifted again afterwards.
set patch_nets {}
set channel [open $::env(LOCK_PLAN)]
foreach line [split [read $channel] \n] {
  set fields [split [string trim $line]]
  if {[lindex $fields 0] eq "route"} {
    dict set patch_nets [lindex $fields 1] 1
  }
}
close $channel
set held {}
foreach inst [$block getInsts] {
  if {![string match lock_patch_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
foreach inst $held {
  $inst setDoNotTouch 0
}

# New and resized cells take free sites that no held wire covers, and their
# nets lose their wires and are routed again.
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $changed] > 0} {
  set shift [place_clear $changed $touched [ord::microns_to_dbu 100]]
  puts "repair: [llength $changed] new or resized cells moved at most [format %.1f [ord::dbu_to_microns $shift]] um"
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    if {[lrange [dict get $before $name] 1 2] ne [list $x $y]} {
      utl::error FLW 936 "repair: $name moved"
    }
  }
}

# rerouting
set route_args [list -output_drc $::env(REPORTS_DIR)/lock_repair_route_drc.rpt -droute_end_iter 64 -verbose 1]
puts "repair: [dict size $touched] nets rerouted, [route_held $touched $route_args] held"
if {[check_antennas]} {
  utl::error FLW 937 "repair: antenna violations left on the rerouted nets"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/lock_repair_drc.rpt
write_db $results_dir/6_3_repair.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract
report_scenes after
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results_dir/6_1_fill.odb
write_sdc $results_dir/6_1_fill.sdc
