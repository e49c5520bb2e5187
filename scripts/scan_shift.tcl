read_db $::env(SCAN_PLACED)
write_verilog $::env(SCAN_NETLIST)
