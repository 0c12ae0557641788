read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST_OUT)
