read_db $env(KVX_ODB)
write_verilog $env(KVX_NETLIST)
