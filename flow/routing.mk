# Global route, detailed route and fill

# global route
# The layer shares held back from global routing are set again for the router's own session.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl

# detailed route
# Signals stay on Metal1 to Metal5. TopMetal1 carries the supply straps and pins, and TopMetal2 is the chip's.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -top_routing_layer $(MAX_ROUTING_LAYER) \
  -verbose 1

# fill
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get plain fill cells alone.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
