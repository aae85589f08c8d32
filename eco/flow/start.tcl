# Netlist of the start database

read_db $::env(ECO_START_DB)
write_verilog $::env(ECO_FLOW)/start.v
