# ============================================================================
# write_netlist.tcl : gate-level netlist of a database for simulation
# ============================================================================

read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
