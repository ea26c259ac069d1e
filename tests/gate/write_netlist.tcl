# ===========================================================================
# write_netlist.tcl    Write the netlist of a database
# ===========================================================================

read_db $::env(GATE_DB)
write_verilog $::env(GATE_NETLIST)
