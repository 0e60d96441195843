# Constraints of one mode with the mean-arrival reference pins written out

proc fail_to_run {message} {
  puts "standalone_sdc: FAIL (cannot run): $message"
  exit 2
}

proc need_file {path} {
  if {![file readable $path]} {
    fail_to_run "missing file $path"
  }
  return $path
}

# A pin name as get_pins takes it, with the bus brackets escaped
proc pin_query {pin} {
  set name [string map {[ \\[ ] \\]} [get_full_name $pin]]
  return "\[get_pins {$name}\]"
}

proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin] for $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc main {} {
  set corners $::env(CORNERS)
  set source_sdc [need_file $::env(SDC)]

  # design at every corner
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner [need_file $lib]
    }
  }
  foreach lef $::env(LEFS) {
    read_lef [need_file $lef]
  }
  read_def [need_file $::env(DEF)]
  foreach corner $corners {
    read_spef -corner $corner [need_file $::env(SPEF_$corner)]
  }

  # constraints as sign-off reads them, after the tree
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]

  # reference pins of the clocks whose mean arrival the SDC asks for
  set channel [open $source_sdc]
  set text [read $channel]
  close $channel
  set clocks {}
  foreach {call clock} [regexp -all -inline {at_mean_arrival\s+(\w+)} $text] {
    lappend clocks $clock
  }
  set resolved {}
  foreach clock [lsort -unique $clocks] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      fail_to_run "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [lindex $words 3]
    dict set resolved $clock [list -clock $clock -reference_pin [pin_query $pin]]
    dict set chosen $clock $pin
    puts "reference $clock [get_full_name $pin]"
  }

  # With one corner loaded, compare its own choice with the pins of a written SDC.
  if {[info exists ::env(WRITTEN_SDC)]} {
    set channel [open [need_file $::env(WRITTEN_SDC)]]
    set written [read $channel]
    close $channel
    set corner [lindex $corners 0]
    dict for {clock pin} $chosen {
      set pattern [format {-clock %s -reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
      if {![regexp -- $pattern $written -> name]} {
        fail_to_run "[file tail $::env(WRITTEN_SDC)] has no reference pin for $clock"
      }
      set other [get_pins $name]
      if {[get_full_name $other] eq [get_full_name $pin]} {
        puts [format "pin_check: %-5s %-7s %-8s same pin" $::env(MODE) $corner $clock]
      } else {
        puts [format "pin_check: %-5s %-7s %-8s own %s, written %s, %+.1f ps later" $::env(MODE) $corner $clock \
          [get_full_name $pin] [get_full_name $other] [expr {1000 * ([latency $other $corner] - [latency $pin $corner])}]]
      }
    }
    exit 0
  }
  write_sdc -no_timestamp $::env(DUMP)

  # rewrite
  set lines {}
  set command ""
  set comments {}
  set dropped 0
  set arrivals {}
  set values {}
  foreach line [split [string trimright $text \n] \n] {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      if {[string trim $line] ne ""} {
        lappend comments $line
        continue
      }
      # A comment whose commands all went goes with them, blank line and all.
      if {!$dropped} {
        lappend lines {*}$comments
      }
      if {[lindex $lines end] ne ""} {
        lappend lines ""
      }
      set comments {}
      set dropped 0
      continue
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set words [regexp -inline -all {\S+} $command]

    # sign-off's procedures, and each variable that holds their answer
    if {[lindex $words 0] eq "source"} {
      if {![string match */sdc.tcl [lindex $words 1]]} {
        fail_to_run "the SDC sources [lindex $words 1]"
      }
      set dropped 1
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
      dict set arrivals $name [dict get $resolved $clock]
      set dropped 1

    # Flow settings read from the environment keep sign-off's value, which is
    # written in as a number, and their comment goes.
    } elseif {[regexp {^\s*set\s+(\w+)\s+([-\d.]+)\s*$} $command -> name value]} {
      dict set values $name $value
      set comments {}
    } elseif {[lindex $words 0] eq "if" && [string match {*::env(*} $command]} {
      set comments {}

    } else {
      dict for {name options} $arrivals {
        set command [string map [list "{*}\$$name" [join $options]] $command]
      }
      while {[regexp {\[expr \{([^\}]*)\}\]} $command match expression]} {
        dict for {name value} $values {
          set expression [string map [list "\$$name" $value] $expression]
        }
        set command [string map [list $match [expr $expression]] $command]
      }
      dict for {name value} $values {
        regsub -all "\\\$$name\\M" $command $value command
      }
      lappend lines {*}$comments {*}[split [string trimright $command \n] \n]
      if {[lindex $words 0] eq "create_clock"} {
        set last_clock [llength $lines]
      }
      set comments {}
      set dropped 0
    }
    set command ""
  }
  if {!$dropped} {
    lappend lines {*}$comments
  }
  if {![info exists last_clock]} {
    fail_to_run "no create_clock in $source_sdc"
  }
  set lines [linsert $lines $last_clock {set_propagated_clock [all_clocks]}]
  set body [join $lines \n]
  foreach pattern {at_mean_arrival ::env {^\s*source\s} {\{\*\}}} {
    if {[regexp -line $pattern $body]} {
      fail_to_run "'$pattern' is left in the rewritten constraints"
    }
  }

  set channel [open $::env(OUT) w]
  puts $channel "# Generated by flow/handoff/standalone_sdc.tcl from [file tail [file dirname $source_sdc]]/[file tail $source_sdc]; edit that file instead."
  set named [join [lrange $corners 0 end-1] ", "]
  if {[llength $corners] > 1} {
    append named " and "
  }
  append named [lindex $corners end]
  set noun [expr {[llength $corners] > 1 ? "corners" : "corner"}]
  puts $channel "# Reference pins resolved by $::env(RESOLVED_BY) at the $named $noun."
  puts $channel $body
  close $channel
  puts "standalone_sdc: wrote $::env(OUT)"
  exit 0
}

if {[catch main message]} {
  fail_to_run $message
}
