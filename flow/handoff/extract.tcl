# Parasitics of the final block at each corner
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# One nominal extraction serves every corner. Sign-off scales its capacitance
# by the corner's factor through the SPEF's C_UNIT, and so do we.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(WORK_DIR)/nominal.spef
write_spef $nominal

foreach {corner factor} $::env(CAPACITANCE_FACTORS) {
  set input [open $nominal]
  set output [open [string map [list CORNER $corner] $::env(SPEF_OUT)] w]
  set scaled 0
  while {!$scaled && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $factor PF"
      set scaled 1
    }
    puts $output $line
  }
  if {!$scaled} {
    error "no *C_UNIT 1 PF line in $nominal"
  }
  fcopy $input $output
  close $input
  close $output
}
file delete $nominal
