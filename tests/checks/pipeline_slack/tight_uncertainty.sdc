# Bad input: a setup uncertainty of 2 ns, which no multiplier stage of the tile can meet
set_clock_uncertainty -setup 2.0 [get_clocks clk]
