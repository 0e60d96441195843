# Release 1.1 lock detector patch on the release 1.0 final database

set results_dir $::env(RESULTS_DIR)
file mkdir $results_dir $::env(REPORTS_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LOCK_ECO_DIR)/confine.tcl
read_db $::env(LOCK_START_ODB)
set block [ord::get_db_block]

# snapshot of the placement
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# netlist edits
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 930 "patch: no instance $name in the start database"
  }
  return $inst
}

set new_cells {}
set removed {}
set touched {}
set channel [open $::env(LOCK_PLAN)]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        utl::error FLW 931 "patch: cannot add $name ($master_name)"
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin net_name} [lrange $fields 3 end] {
        [$inst findITerm $pin] connect [find_net $net_name]
      }
      lappend new_cells $inst
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [find_net $net_name]
    }
    remove {
      lappend removed [find_inst [lindex $fields 1]]
    }
    route {
      dict set touched [lindex $fields 1] 1
    }
  }
}

# The sweep removes a cell only when its outputs drive nothing but other swept cells.
set sweep {}
foreach inst $removed {
  dict set sweep [$inst getName] 1
}
set gone_nets {}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set loads [lmap other [$net getITerms] {expr {[dict exists $sweep [[$other getInst] getName]] ? [continue] : $other}}]
      if {[llength $loads] > 0 || [llength [$net getBTerms]] > 0} {
        utl::error FLW 932 "patch: [$inst getName] still drives [$net getName]"
      }
    }
    lappend gone_nets $net
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $gone_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect
puts "patch: [llength $new_cells] cells added, [llength $removed] removed, $nets_removed nets removed"

# The touched nets lose their wires before placement, so that they do not
# keep new cells off sites.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 934 "patch: net $name to reroute is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [dict size $touched] nets to reroute"

# placement
# Each new cell starts at the middle of the placed cells it connects to, over a
# few passes so that chains of new cells follow their ends, and then takes the
# nearest free site that no held wire covers, with every other cell locked.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
foreach inst $new_cells {
  dict unset placed [$inst getName]
}
set centre_x 0
set centre_y 0
set registers 0
foreach line $lines {
  set fields [split [string trim $line]]
  if {[lindex $fields 0] eq "connect"} {
    lassign [[find_inst [lindex $fields 1]] getLocation] x y
    incr centre_x $x
    incr centre_y $y
    incr registers
  }
}
set centre [list [expr {$centre_x / $registers}] [expr {$centre_y / $registers}]]
foreach inst $new_cells {
  $inst setLocation {*}$centre
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && ($pass > 0 || [dict exists $placed [$cell getName]])} {
          lassign [$cell getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
  }
}
set shift [place_clear $new_cells $touched [ord::microns_to_dbu 100]]
puts "patch: new cells moved at most [format %.1f [ord::dbu_to_microns $shift]] um to free sites"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [lindex [dict get $before $name] 3]
  }
}
check_placement -verbose

# Only the patch's own cells may have moved.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [$inst getLocation] x y
    if {[lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] $x $y]} {
      incr moved
    }
  }
}
if {$moved > 0} {
  utl::error FLW 933 "patch: $moved cells of the start database moved"
}
set distance 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set distance [expr {max($distance, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
}
puts "patch: new cells placed within [format %.1f [ord::dbu_to_microns $distance]] um of the changed registers' centre"
write_db $results_dir/6_1_patch.odb

# routing
set route_args [list -output_drc $::env(REPORTS_DIR)/lock_patch_route_drc.rpt -droute_end_iter 64 -verbose 1]
puts "patch: [route_held $touched $route_args] nets held"
if {[check_antennas]} {
  utl::error FLW 935 "patch: antenna violations left on the rerouted nets"
}
drt::check_drc -output_file $::env(REPORTS_DIR)/lock_patch_drc.rpt
write_db $results_dir/6_2_patch_route.odb
