# ECO of release 1.2 on the routed layout of release 1.1

# Power recovery by sizing must leave 0.25 ns of setup at the slow corner after extraction, room for a later metal
# fix with a spare gate about 60 um away (derived in the plan). It aims 0.03 ns higher, because rerouting the
# changed nets took 0.020 to 0.025 ns in the first ECO layouts. The repair takes itself back where it ends under its
# aim, as it did at 0.30 ns.
export ECO_SETUP_FLOOR = 0.28

# Inputs whose hold slack in the timing views' setting (no driving cells, fast corner) is under the repair's margin
# of 0.03 ns plus 0.02 ns for the rerouted wires get a delay cell in front of the register.
export ECO_HOLD_AIM = 0.05
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1

# Spare clusters on an 11 x 6 grid of the core, so that every cell lies within 200 um (Manhattan) of one
export ECO_SPARE_COLUMNS = 11
export ECO_SPARE_ROWS = 6
