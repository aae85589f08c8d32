# DEF of the patched database, which the scratch session of detail.tcl reads

read_db $::env(ECO_FLOW)/eco1_patch.odb
write_def $::env(ECO_FLOW)/eco1_patch.def
