# ============================================================================
# athabasca_880_flow.sdc : constraints the ECO repairs against at 880 MHz
# ============================================================================
# As revision A's flow constraints: scan_en is left free so that repair sees
# the shift paths and mends their hold at the functional clock.

source [file join [file dirname [info script]] athabasca_880_func.sdc]

unset_case_analysis [get_ports scan_en]
