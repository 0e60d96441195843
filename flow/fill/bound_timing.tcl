# Worst setup and hold slack, and the worst path of each, of one mode at one
# corner from a given extraction (the fill's timing bound, record "Release 1.2")
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
# The standalone constraints propagate the clocks themselves.
read_sdc $::env(SDC)
foreach {kind flag} {setup -max hold -min} {
  set slack [worst_slack $flag]
  set path [lindex [find_timing_paths -path_delay [string range $flag 1 end] -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "bound_timing: no $kind path"
  }
  puts [format "bound: %-5s %-5s %-5s %+.3f ns from %s to %s" $::env(MODE) $::env(CORNER) $kind \
    $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
