# laypnr additions to the clock tree, routing and finishing stages: the tree option for
# the SRAM branch, and the messages that --no-guess lets pass, each with its reason

# The fast corner's cells repeat the slow corner's names, and each scene takes its own
# library's delays (STA-9719). The checks at the end of a run time the first scene, the
# slow one, and say so for each command (STA-1556); the stage's reports cover both.
check_run -allow {STA-9719 STA-1556}

# The router enforces no preferred via enclosure, metal density or current density
# from the technology LEF (DRT-9890). Sign-off's decks judge none of these for a block.
check_run -allow DRT-9890

# The tree builds the latency that set_clock_latency gives a sink pin as skew, so that
# the SRAM clock pins come early by the amount asked, and then drops the latency from
# the constraints (CTS-9357)
set cts_tool_options {-latency_as_skew}
check_run -allow CTS-9357

# Once the tree stands the SDC is read again. A port with delays for two clocks then
# loses the second clock's delay on its first set_input_delay (STA-9738) and gets it back
# on the next, which has -add_delay.
check_run -allow STA-9738

# The abstract of a hardened block carries no antenna areas, so the antenna check takes
# its input pins for no gates (ANT-9312). The block puts a diode beside each of its own
# inputs, which covers the gates behind those pins.
check_run -allow ANT-9312

# The top's timing views leave out exceptions with -to (LPN-0006). Its only ones bound
# the crossings between clk and ring_clk, so a port path that crosses between the two
# clocks is modelled tighter than the constraints ask, which errs on the safe side.
check_run -allow LPN-0006

# The ECO's repair of long nets, with 45% of each slew limit in hand, keeps limits that
# are tighter than the cells' own (the SRAM inputs' 0.6 ns) at the ECO's usual margin
set long_net_repair_options {-spare_tight_limits}
