# Synthesis as for the layout, with every module kept, for the cells of each unit (gatesyn)
# With -across the logic is still optimised over the module borders and the cells are grouped into the modules
# afterwards, so the units add up to the flat netlist but for the buffers at the borders.
set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]
