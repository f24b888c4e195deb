# Clock tree and the timing repair behind it

# tree
# IHP's Liberty allows a fanout of 8, and that binds the clock nets too. CTS_ARGS replaces the flow's own tree
# options, so the cluster size is given again here. The skew bound keeps the tree from spending skew on timing,
# which the port budgets, counted from the mean clock arrival, can't follow.
# No buffer distance is given. The tree builder takes it as the longest way between two of its cells, at least
# 40 rows (151 um), and with it clk got 34 levels, 2,269 buffers and 2.7 ns of latency, against 12 levels, 1,610
# buffers and 1.6 ns without it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.25
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl

# repair
# The port budgets move with the tree, so the constraints are read again after it and only then is timing
# repaired. The hold margin serves this repair and the one after routing. It covers a fast corner with 0.80 of the
# nominal capacitance rather than 0.88, which costs the endpoints near the worst about 25 ps of hold, and the 1 to
# 2 ps between the repair's own timing and sign-off's (run r14).
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(DESIGN_ROOT)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 0.03

# The repair after routing times the inputs as the hand-off timing views do, without driving cells, and with the
# least delay of the stream, scan and ring inputs 0.02 ns earlier than the constraints give. Every input then keeps the margin of 0.03 ns in the
# views' setting after its nets are routed again, which cost up to 0.02 ns in release 1.2's ECO.
export INPUT_HOLD_EXTRA = 0.02
