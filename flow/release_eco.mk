# ECO of release 1.2 on the routed layout of release 1.1

# Power recovery by sizing leaves 0.10 ns of setup at the slow corner: room for one spare gate and its wires in a
# later metal-only fix, and for the change of the rerouted nets' parasitics.
export ECO_SETUP_FLOOR = 0.10

# Inputs whose hold slack in the timing views' setting (no driving cells, fast corner) is under the repair's margin
# of 0.03 ns plus 0.02 ns for the rerouted wires get a delay cell in front of the register.
export ECO_HOLD_AIM = 0.05
export ECO_HOLD_CELL = sg13g2_dlygate4sd1_1

# Spare clusters on an 11 x 6 grid of the core, so that every cell lies within 200 um (Manhattan) of one
export ECO_SPARE_COLUMNS = 11
export ECO_SPARE_ROWS = 6
