# Layout tool hooks, sourced by flow/settings.tcl when the stages run in the layout tool

# The run record ends in a failure unless these checks pass when the stage script ends
proc stage_checks {checks} {
  check_run $checks
}
