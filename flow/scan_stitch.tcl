# Scan chains stitched by location after global placement

set block [ord::get_db_block]

# Each chain stays inside one clock domain, so it needs no lockup latch. The
# domain is the root clock mux that a flop's clock pin leads back to.
set ::domain_of_mux {u_core_mux core_clk u_axi_mux axi_clk u_adc_mux adc_dclk}
set chains_of_domain [dict create adc_dclk 1 axi_clk 1 core_clk [expr {$::env(SCAN_CHAINS) - 2}]]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  global domain_of_mux
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ne ""} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    foreach {mux domain} $domain_of_mux {
      if {[string match "*.${mux}.*" [$cell getName]]} {
        return $domain
      }
    }
    # buffers, inverters and clock gates on the way
    set input ""
    foreach pin {A CLK} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops by domain, with their places
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    utl::error FLW 920 "no clock domain found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend flops $domain [list $inst [$box xCenter] [$box yCenter]]
}

# Split a domain into chains of equal length by columns, then run each chain
# up and down its column in bands of 40 um, so links stay short.
proc order_by_place {members count} {
  set by_x [lsort -integer -index 1 $members]
  set total [llength $by_x]
  set band [ord::microns_to_dbu 40.0]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set column [lrange $by_x $first $last]
    set ordered {}
    foreach member $column {
      set x_band [expr {[lindex $member 1] / $band}]
      set y [lindex $member 2]
      if {$x_band % 2} {
        set y [expr {-$y}]
      }
      lappend ordered [list [lindex $member 0] $x_band $y]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    lappend chains [lmap member $ordered {lindex $member 0}]
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port straight from a metastable flop.
proc first_stage {inst} {
  string match "*.meta*" [$inst getName]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Ports were buffered before the chains existed, so each scan port gets its
# own buffer here. The buffers are kept through repair, which would otherwise
# remove them and leave the port on a flop pin.
proc port_buffer {name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $inst setLocation [lindex $near 0] [lindex $near 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 5000)}]
  return [list $x $y]
}

# Chain ends lie up to 2.5 mm from the scan pins in the south-west corner.
# Each scan input gets repeaters at most 400 um apart on the way to the
# chain's first flop, the last beside it, and each scan output the same from
# the last flop back to its pin. They are kept through repair like the port
# buffers.
set ::repeat_step [ord::microns_to_dbu 400.0]
proc repeat_towards {net name from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / double($::repeat_step)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {round($from_x + ($to_x - $from_x) * $step / double($count))}]
    set y [expr {round($from_y + ($to_y - $from_y) * $step / double($count))}]
    set buffer [port_buffer ${name}_$step [list $x $y]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_${step}_out]
    [$buffer findITerm X] connect $net
    $buffer setDoNotTouch 1
  }
  return $net
}

set chain_index 0
set chain_lines {}
foreach domain {adc_dclk axi_clk core_clk} {
  if {![dict exists $flops $domain]} {
    utl::error FLW 922 "no flops in $domain"
  }
  foreach chain [order_by_place [dict get $flops $domain] [dict get $chains_of_domain $domain]] {
    while {[first_stage [lindex $chain end]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set in_net [port_net "scan_in\[$chain_index\]"]
    set buffer [port_buffer scan_in_buffer_$chain_index [pin_place [lindex [$in_net getBTerms] 0]]]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain_index]
    [$buffer findITerm X] connect $previous
    $buffer setDoNotTouch 1
    set head_box [[lindex $chain 0] getBBox]
    set previous [repeat_towards $previous scan_in_repeater_$chain_index [lrange [$buffer getLocation] 0 1] \
      [list [$head_box xMin] [$head_box yMin]]]
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
    }

    # The RTL ties each scan output low; the last flop takes its place.
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    set tied [$out_port getNet]
    $out_port disconnect
    if {$tied ne "NULL" && $tied ne ""} {
      foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]]} {
          odb::dbInst_destroy $cell
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    set last_box [[lindex $chain end] getBBox]
    set buffer [port_buffer scan_out_buffer_$chain_index [list [$last_box xMin] [$last_box yMin]]]
    [$buffer findITerm A] connect $previous
    set out_net [odb::dbNet_create $block scan_out_buffered_$chain_index]
    [$buffer findITerm X] connect $out_net
    set out_net [repeat_towards $out_net scan_out_repeater_$chain_index [lrange [$buffer getLocation] 0 1] \
      [pin_place $out_port]]
    $out_port connect $out_net
    $buffer setDoNotTouch 1
    lappend chain_lines [join [concat $chain_index $domain [lmap inst $chain {$inst getName}]]]
    utl::info FLW 923 "scan chain $chain_index: $domain, [llength $chain] flops"
    incr chain_index
  }
}

# chain order for the scan flush, scan_in to scan_out
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel [join $chain_lines \n]
close $channel
