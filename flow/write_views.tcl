# Timing view of the routed block at one corner, the only one loaded in this session
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model carries the tree's latency, so the clocks' own source latency stays out of it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ati_engine_$::env(CORNER) -cell_name ati_engine $::env(LIB)
