# Power of the final layout at one corner, with extracted parasitics and a simulated activity

proc fail_to_run {message} {
  puts "power_report: FAIL (cannot run): $message"
  exit 2
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_to_run "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    fail_to_run "missing file $path"
  }
  return $path
}

# Activity table of the workload run: one line a pin or port with its
# transitions per second and its duty. Names use '.' between levels.
proc read_activity_table {path} {
  set table [dict create]
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set table [string map {\\ {}} $name] [list $density $duty]
    } elseif {![regexp {^(foreach|    |\}|$)} $line]} {
      fail_to_run "$path:$number: unparsed line"
    }
  }
  close $handle
  if {[dict size $table] == 0} {
    fail_to_run "no activity in $path"
  }
  return $table
}

proc apply_activity_table {table} {
  set seconds_per_unit [sta::time_ui_sta 1.0]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] density duty
      set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
  }
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $table $name]} {
      lassign [dict get $table $name] density duty
      set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
    }
  }
}

# Net activity from a dump: every pin of the net and the input port take it.
# Names are matched with their escapes removed.
proc apply_net_activity {path} {
  set seconds_per_unit [sta::time_ui_sta 1.0]
  set ports [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} {
      dict set ports [string map {\\ {}} [get_full_name $port]] $port
    }
  }
  set nets [dict create]
  foreach net [get_nets *] {
    dict set nets [string map {\\ {}} [get_full_name $net]] $net
  }
  set handle [open $path]
  set count 0
  set matched 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name density duty]} {
      fail_to_run "$path: unparsed line '$line'"
    }
    incr count
    set density [expr {$density * $seconds_per_unit}]
    set found 0
    if {[dict exists $ports $name]} {
      set_power_activity -input_ports [dict get $ports $name] -density $density -duty $duty
      set found 1
    }
    if {[dict exists $nets $name]} {
      set pins [get_pins -quiet -of_objects [dict get $nets $name]]
      if {$pins ne ""} {
        set_power_activity -pins $pins -density $density -duty $duty
      }
      set found 1
    }
    incr matched $found
  }
  close $handle
  if {$count == 0} {
    fail_to_run "no activity in $path"
  }
  puts "activity: $matched of $count dumped nets found in the design"
}

set out_dir [need OUT]
file mkdir $out_dir
set tag [need TAG]

foreach lib [need LIBS] {
  read_liberty [need_file $lib]
}
foreach lef [need LEFS] {
  read_lef [need_file $lef]
}
read_def [need_file [need DESIGN]]
set ::clock_tree_built 1
read_sdc [need_file [need SDC]]
set_propagated_clock [all_clocks]
# Before routing the wires are estimated from the placement (SPEF=placement).
if {[need SPEF] eq "placement"} {
  source [need_file [need RC_TCL]]
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
} else {
  read_spef [need_file [need SPEF]]
}

# activity
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  apply_activity_table [read_activity_table [need_file $::env(ACTIVITY)]]
  puts "activity: table $::env(ACTIVITY)"
} else {
  apply_net_activity [need_file [need NET_ACTIVITY]]
  puts "activity: nets $::env(NET_ACTIVITY)"
}
report_activity_annotation -report_unannotated

# totals and groups
report_power -digits 6

# each instance
set table [open $out_dir/instances_$tag.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$values] \t]
}
close $table
puts "power_report: wrote $out_dir/instances_$tag.tsv"
