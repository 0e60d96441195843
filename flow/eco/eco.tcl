# Metal ECO on the routed database for the last hold and setup misses

set source_dir $::env(ECO_SOURCE_DIR)
set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir $::env(REPORTS_DIR)

# design and timing
proc extract {} {
  # Extracted values reach the timer through a SPEF file.
  set spef $::env(RESULTS_DIR)/eco_extracted.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $source_dir 6_final.odb]
source $::env(PLATFORM_DIR)/setRC.tcl

# modes
# Each mode is timed at the slow and the fast corner, so hold repair sees the
# shift paths too. The corners of read_liberty become the functional scenes.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

if {[info exists ::env(ECO_SPEF)]} {
  # CORNER=FILE pairs, such as sign-off's extracted parasitics, for both modes
  foreach entry $::env(ECO_SPEF) {
    lassign [split $entry =] corner spef
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
} else {
  extract
}

# Port budgets count from the mean clock arrival of the built tree.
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

# snapshot of the placement
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# edits
set hold_margin 0.05
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# Pins that repair leaves short of hold get one delay cell each.
if {[info exists ::env(ECO_HOLD_PINS)]} {
  set channel [open $::env(ECO_HOLD_PINS)]
  while {[gets $channel pin] >= 0} {
    set pin [string trim $pin]
    if {$pin ne ""} {
      insert_buffer -load_pins [get_pins $pin] -buffer_cell sg13g2_dlygate4sd1_1 \
        -buffer_name hold_eco -net_name hold_eco
    }
  }
  close $channel
}

# Only new and resized cells move: the rest are locked while they are legalised.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}
puts "ECO cells: [llength $changed] new or resized"

# rerouting
# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set moved [expr {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] $x $y]}]
  if {!$moved} {
    continue
  }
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
puts "ECO nets: [dict size $touched] rerouted"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {[info exists ::env(ECO_SPEF)]} {
  puts "after: parasitics of the old wires still loaded; extract again before judging"
} else {
  extract
}
report_scenes after

write_db $results_dir/6_1_fill.odb
write_sdc $results_dir/6_1_fill.sdc
