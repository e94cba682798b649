# The grade whose layouts a check reads: CHECK_GRADE (1200 for the 1.2 GHz grade) picks
# its settings and constraints, and its SLVT views. Empty or unset: the release's.
set check_grade ""
if {[info exists ::env(CHECK_GRADE)] && $::env(CHECK_GRADE) ne ""} {
  set check_grade _$::env(CHECK_GRADE)
  source flow/kit_slvt.tcl
}
