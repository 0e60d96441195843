# Scan flops in place of plain ones

# The grid is not built yet: swapping masters after pdngen crashes on IHP.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# odb swaps masters only between cells of equal pins, so each flop is built
# anew under its own name and given its nets back.
proc swap_master {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set fresh [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    set iterm [$fresh findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 910 "[$twin getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  return $fresh
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {![dict exists $twins $name]} {
    if {![string match sg13g2_sdf* $name] && ![$master isBlock]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $name]]
  set inst [swap_master $inst $twin]
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Latches and clock gates have no scan twin. Anything else left plain would
# drop out of the chains without a word, so it stops the flow.
foreach entry $left {
  if {![regexp {sg13g2_(slgcp|lgcp|dl)} $entry]} {
    utl::error FLW 911 "flop without a scan twin: $entry"
  }
}
utl::info FLW 912 "swapped $swapped flops for their scan twins"
