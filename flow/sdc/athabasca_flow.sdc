# ============================================================================
# athabasca_flow.sdc : constraints the layout flow repairs against (ps, fF)
# ============================================================================
# The functional constraints with scan_en left free. Timing repair then sees
# the shift paths from each scan flop's QN to the next SI and mends their
# hold at the functional clock, which is stricter than the shift clock's.
# test_mode stays at 0: with it free, the reset bypass would join presetn to
# the APB read data, a path that only the shift mode has and times at 10 ns.

source [file join [file dirname [info script]] athabasca_func.sdc]

unset_case_analysis [get_ports scan_en]
