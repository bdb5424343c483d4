read_db $::env(EQUIV_ODB)
write_verilog $::env(EQUIV_NETLIST)
