# laypnr additions to the layout stages: the checks by which a stage ends under --no-guess
proc stage_checks {args} {
  check_run $args
}

# The repairs also buffer nets into and over hardened blocks against crosstalk, which
# no limit of the specification asks for. At the top they strung buffers along every
# spine net and filled the channels, so these cures are off. The setting is kept in
# the database.
proc design_settings {} {
  set_signoff_parts -noise_cures 0
}
