# Read-back of the hand-off views in a plain session, one mode at a time

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc fail_to_run {message} {
  puts "check_views: FAIL (cannot run): $message"
  exit 2
}

proc need_file {path} {
  if {![file readable $path]} {
    fail_to_run "missing file $path"
  }
  return $path
}

# SDC commands with continuations joined, comments dropped, in sorted order
proc sdc_commands {path} {
  set channel [open [need_file $path]]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match #* $line]} {
      lappend commands $line
    }
  }
  return [lsort $commands]
}

proc read_constraints {views mode} {
  set sdc [need_file $views/soqpsk_demod_$mode.sdc]
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {pattern what} {
    {^\s*source\s+\S+} "sources a file"
    {at_mean_arrival|mean_clock_arrival} "calls sign-off's SDC procedures"
    {::env\(} "reads the environment"
  } {
    if {[regexp -line $pattern $text match]} {
      fail "[file tail $sdc] $what: [string trim $match]"
    }
  }

  # the block alone, with the slow corner's cells
  foreach lef $::env(LEFS) {
    read_lef [need_file $lef]
  }
  foreach lib $::env(LIBS) {
    read_liberty [need_file $lib]
  }
  read_verilog [need_file $views/soqpsk_demod.v]
  link_design soqpsk_demod
  if {[catch {read_sdc $sdc} message]} {
    fail "[file tail $sdc] does not read: $message"
    return
  }

  # Written back, the constraints must be those that the flow's session read
  # from constraints/ with the built tree.
  set readback $::env(WORK_DIR)/readback_$mode.sdc
  write_sdc -no_timestamp $readback
  set expected [sdc_commands $::env(RESOLVED_DUMP)]
  set found [sdc_commands $readback]
  set missing [lmap command $expected {expr {$command in $found ? [continue] : $command}}]
  set extra [lmap command $found {expr {$command in $expected ? [continue] : $command}}]
  foreach command [lrange $missing 0 4] {
    fail "$mode: not set by [file tail $sdc]: $command"
  }
  foreach command [lrange $extra 0 4] {
    fail "$mode: set only by [file tail $sdc]: $command"
  }
  set referenced [llength [lsearch -all $found {* -reference_pin *}]]
  puts [format "sdc: %-5s %d commands as resolved, %d port delays from reference pins" \
    $mode [llength $found] $referenced]
  if {$referenced == 0} {
    fail "$mode: no port delay has a reference pin"
  }
}

proc read_views {views mode} {
  set corners $::env(CORNERS)

  # ports of the netlist
  set netlist [need_file $views/soqpsk_demod.v]
  set channel [open $netlist]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      dict set declarations $name [list $direction $range]
    }
    if {[string match *endmodule* $line] || [regexp {^\s*sg13g2_} $line]} {
      break
    }
  }
  close $channel
  if {[dict size $declarations] == 0} {
    fail_to_run "no ports in $netlist"
  }
  set netlist_bits {}
  dict for {name entry} $declarations {
    lassign $entry direction range
    if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend netlist_bits "$name\[$bit\]"
      }
    } else {
      lappend netlist_bits $name
    }
  }
  set netlist_bits [lsort $netlist_bits]

  # abstract
  read_lef [need_file $::env(TECH_LEF)]
  read_lef [need_file $views/soqpsk_demod.lef]
  set master [[ord::get_db] findMaster soqpsk_demod]
  if {$master eq "NULL"} {
    fail_to_run "the LEF has no macro soqpsk_demod"
  }
  set signal_pins {}
  set supply_pins {}
  foreach term [$master getMTerms] {
    set type [$term getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      lappend supply_pins [$term getName]
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer ne "TopMetal1"} {
            fail "supply pin [$term getName] has a shape on $layer"
          }
        }
      }
    } else {
      lappend signal_pins [$term getName]
    }
  }
  set signal_pins [lsort $signal_pins]
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fail "supply pins are {$supply_pins}, not VDD and VSS"
  }
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "TopMetal2"} {
      fail "the LEF obstructs TopMetal2"
    }
    dict set obstructed $layer 1
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![info exists obstructed] || ![dict exists $obstructed $layer]} {
      fail "the LEF does not obstruct $layer"
    }
  }
  set lef_only [lmap pin $signal_pins {expr {$pin in $netlist_bits ? [continue] : $pin}}]
  set netlist_only [lmap pin $netlist_bits {expr {$pin in $signal_pins ? [continue] : $pin}}]
  if {[llength $lef_only] || [llength $netlist_only]} {
    fail "LEF and netlist ports differ: LEF only {$lef_only}, netlist only {$netlist_only}"
  }
  puts [format "lef: %s by %s um, %d signal pins, supply pins %s" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    [llength $signal_pins] [lsort $supply_pins]]

  # timing models of this mode
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [need_file $views/soqpsk_demod_${mode}_$corner.lib]
  }
  foreach corner $corners {
    set library soqpsk_demod_${mode}_$corner
    set lib_pins {}
    foreach pin [get_lib_pins -quiet $library/soqpsk_demod/*] {
      set name [get_name $pin]
      if {![regexp {\[} $name] && [llength [get_lib_pins -quiet $library/soqpsk_demod/$name\[*\]]]} {
        continue
      }
      lappend lib_pins $name
    }
    set lib_pins [lsort -unique $lib_pins]
    if {$lib_pins ne $netlist_bits} {
      fail "$mode $corner Liberty pins differ from the netlist ([llength $lib_pins] against [llength $netlist_bits])"
    }
  }

  # wrapper top
  set wrapper $::env(WORK_DIR)/chip_top_$mode.v
  set channel [open $wrapper w]
  puts $channel "module chip_top ([join [dict keys $declarations] {, }]);"
  dict for {name entry} $declarations {
    lassign $entry direction range
    puts $channel "  $direction $range $name;"
  }
  set connections [lmap name [dict keys $declarations] {format ".%s(%s)" $name $name}]
  puts $channel "  soqpsk_demod u_demod ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design chip_top
  set inst [[ord::get_db_block] findInst u_demod]
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      incr connected
    }
  }
  if {$connected != [llength $netlist_bits]} {
    fail "the wrapper connects $connected of [llength $netlist_bits] block pins"
  }

  # constraints of the top
  # The block's budgets count from its own mean clock arrival, about 1.9 ns
  # after the pin at the slow corner (0.9 ns for scan_clk), so inputs here
  # change no earlier than 2 ns.
  set inputs [get_ports -filter "direction == input" {adc_i* adc_q* s_axi_* fs_* scan_in*}]
  set outputs [all_outputs]
  if {$mode eq "func"} {
    create_clock -name core_clk -period 7.27 [get_ports core_clk]
    create_clock -name axi_clk -period 14.54 [get_ports axi_clk]
    create_clock -name adc_dclk -period 15.625 [get_ports adc_dclk]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set axi_inputs [get_ports -filter "direction == input" s_axi_*]
    set fs_inputs [get_ports -filter "direction == input" fs_*]
    set_input_delay -clock axi_clk -min 2.0 $axi_inputs
    set_input_delay -clock axi_clk -max 3.0 $axi_inputs
    set_output_delay -clock axi_clk 1.0 [get_ports -filter "direction == output" s_axi_*]
    set_input_delay -clock core_clk -min 2.0 $fs_inputs
    set_input_delay -clock core_clk -max 3.0 $fs_inputs
    set_output_delay -clock core_clk 1.0 [get_ports -filter "direction == output" fs_*]
    set_input_delay -clock adc_dclk -min 1.0 [get_ports {adc_i[*] adc_q[*]}]
    set_input_delay -clock adc_dclk -max 6.4 [get_ports {adc_i[*] adc_q[*]}]
  } else {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
    set_input_delay -clock scan_clk -min 2.0 $inputs
    set_input_delay -clock scan_clk -max 3.0 $inputs
    set_output_delay -clock scan_clk 1.0 $outputs
  }
  set_propagated_clock [all_clocks]
  set_load 0.01 $outputs

  # timing at each corner
  foreach corner $corners {
    foreach kind {max min} {
      set slack [worst_slack -corner $corner -$kind]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$mode $corner: no $kind path through the block"
        continue
      }
      puts [format "timing: %-5s %-8s %s worst slack %+.3f ns" $mode $corner $kind $slack]
    }
  }
  puts "timing: $mode [llength [sta::endpoints]] endpoints"
}

proc main {} {
  set mode $::env(MODE)
  if {$::env(PART) eq "constraints"} {
    read_constraints $::env(VIEW_DIR) $mode
  } else {
    read_views $::env(VIEW_DIR) $mode
  }
  if {$::failures > 0} {
    puts "check_views: FAIL ($::env(PART) $mode, $::failures checks)"
    exit 1
  }
  puts "check_views: PASS ($::env(PART) $mode)"
  exit 0
}

if {[catch main message]} {
  fail_to_run $message
}
