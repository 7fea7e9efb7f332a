# Runs one stage script of flow/ in laypnr and names the end checks that fit the stage.
# Under --no-guess laypnr otherwise judges every check at the end, hold with ideal
# clocks included, and stops at any constraint that matches nothing.

if {[info exists ::env(STAGE_CHECKS)] && $::env(STAGE_CHECKS) ne ""} {
  check_run $::env(STAGE_CHECKS)
}
source $::env(STAGE_SCRIPT)
