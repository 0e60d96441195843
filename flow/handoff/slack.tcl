# Worst setup and hold slack of the final block from the hand-off views, one corner and mode
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
puts [format "slack: %-5s %-7s setup %+.3f hold %+.3f" $::env(MODE) $::env(CORNER) [worst_slack -max] [worst_slack -min]]
