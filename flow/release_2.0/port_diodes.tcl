# Port diodes, after placement repair and before detailed placement
# Each input port with a gate behind it gets a diode on its net, beside its
# pin. Repair has buffered the ports' nets by now, and the nets are kept from
# later repairs, so each diode stays on its port's own net.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  set net [$bterm getNet]
  set gates 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $diode_master} {
      incr gates
    }
  }
  if {$gates == 0} {
    puts "port diodes: [$bterm getName] skipped (no gate)"
    continue
  }
  set inst [odb::dbInst_create $block $diode_master port_diode_[string map {[ _ ] {}} [$bterm getName]]]
  [$inst findITerm A] connect $net
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr diodes
}
global_connect
puts "port diodes: $diodes"
