# ============================================================================
# athabasca_880_shift.sdc : scan shift mode constraints at 880 MHz (ps, fF)
# ============================================================================
# Revision A's shift constraints are read with only the core period replaced.
# The shift clocks stay at 10 ns, and the core period bounds the crossings
# between clk and pclk. The file is read rather than edited, so that one body
# serves both revisions.

# ----------------------------------------------------------------------------
# Core period
# ----------------------------------------------------------------------------
# Revision A's file sets core_period to 1176 ps. A write trace puts 1136 ps in
# its place as it is set, so that every line of the file, with its comments,
# is read as it stands.
set period_b 1136

proc hold_period {value name index operation} {
  upvar 1 $name period
  set period $value
}

trace add variable core_period write [list hold_period $period_b]
source [file join [file dirname [info script]] athabasca_shift.sdc]
trace remove variable core_period write [list hold_period $period_b]

if {$core_period != $period_b} {
  error "core_period is not $period_b ps after revision A's shift constraints"
}
