# ----------------------------------------------------------------------------
# placed_netlist.tcl: placed database to a Verilog netlist
# ----------------------------------------------------------------------------

read_db $::env(SCAN_SIM_DB)
write_verilog $::env(SCAN_SIM_NETLIST)
