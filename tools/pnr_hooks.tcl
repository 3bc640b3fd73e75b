# laypnr additions to the layout stages: the checks by which a stage ends under --no-guess
proc stage_checks {args} {
  check_run $args
}
