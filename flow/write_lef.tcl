# Abstract of the routed block, every layer in use closed over the die
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
