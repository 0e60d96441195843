# A scratch copy of the filled block in which every fill shape is a special
# wire of VSS, for the upper bound of the fill's effect on timing: sign-off's
# extraction does not see fill (record "Release 1.2"), and fill tied to ground
# couples at least as much as floating fill does.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set vss [$block findNet VSS]
if {$vss eq "NULL"} {
  utl::error FLW 970 "tie_fill: no VSS net"
}
set wire [odb::dbSWire_create $vss ROUTED]
set fills [$block getFills]
if {[llength $fills] == 0} {
  utl::error FLW 971 "tie_fill: the database holds no fill"
}
foreach fill $fills {
  set r [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$r xMin] [$r yMin] [$r xMax] [$r yMax] FILLWIRE
  odb::dbFill_destroy $fill
}
puts "tie_fill: [llength $fills] fill shapes tied to VSS, [llength [$block getFills]] left"
write_def $::env(DEF_OUT)
