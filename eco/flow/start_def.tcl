# DEF of the start database, for the comparison of wires

read_db $::env(ECO_START_DB)
write_def $::env(ECO_FLOW)/start.def
