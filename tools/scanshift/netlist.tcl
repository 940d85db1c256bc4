read_db build/$::env(LEVEL)/$::env(STAGE).odb
write_verilog $::env(NETLIST)
