# Hook for the CI checks of a placed tile
# Under --no-guess the run ends on these checks alone: slack is judged once the clock tree is built.
check_run {placement power_grid}
source [file join [file dirname [info script]] .. flow checks.tcl]
