# ============================================================================
# athabasca_880_func.sdc : functional mode constraints at 880 MHz (ps, fF)
# ============================================================================
# Revision A's functional constraints are read with only the clk period
# replaced. Their port budgets and crossing bounds are shares of that period,
# so they follow it. The file is read rather than edited, because the flow
# rebuilds revision A from synthesis whenever its content changes.
#
# Setup uncertainty on clk stays at revision A's 35.3 ps. Three percent of
# 1136 ps is 34.1 ps, but the specification's limits were set at 1176 ps and
# hold it to at least 35.3 ps.

# ----------------------------------------------------------------------------
# Core period
# ----------------------------------------------------------------------------
# Revision A's file sets clk_period to 1176 ps. A write trace puts 1136 ps in
# its place as it is set, so that every line of the file, with its comments,
# is read as it stands.
set period_b 1136

proc hold_period {value name index operation} {
  upvar 1 $name period
  set period $value
}

trace add variable clk_period write [list hold_period $period_b]
source [file join [file dirname [info script]] athabasca_func.sdc]
trace remove variable clk_period write [list hold_period $period_b]

if {[get_property [get_clocks clk] period] != $period_b} {
  error "clk is not at $period_b ps after revision A's functional constraints"
}
