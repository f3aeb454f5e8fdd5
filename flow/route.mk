# ==============================================================================
# route.mk - clock tree, routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL  = $(DESIGN_DIR)/reset_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl

# The constraints are read again behind the tree, and SDC_FILE is gone by then.
export DARBUKA_SDC = $(SDC_FILE)

# The library's fanout limit of 8 binds clock nets too. Every leaf is held to
# 6 sinks, because the leaves at the narrowing stage, u_regs and u_seq must
# keep 2 free slots and the tree takes one cluster size for all. CTS_ARGS
# replaces the separate variables, so they are repeated as options. A buffer
# distance of 160 um gave 44 levels and 3.1 ns of latency, against 14 levels
# and 2.3 ns with the tree builder's own spacing.
export CTS_CLUSTER_SIZE = 6
export CTS_MAX_SKEW     = 0.25
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -max_skew $(CTS_MAX_SKEW)

# Timing is repaired in POST_CTS_TCL, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Each SRAM clock pin is brought this far ahead of its bank's read registers
# (post_cts.tcl). The plan asks for 0.3 ns at 6.25 ns, and the rest covers
# routing.
export SRAM_CLOCK_LEAD = 0.40

# Hold into the SRAMs needs the margin. Setup is repaired behind the tree
# with a margin as well, because sign-off's reading of the routed layout
# fell 0.118 ns below the flow's on the worst path (run r30).
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.10

# Percent of the paths with slack that a power recovery step behind the tree
# may downsize (revision F's tree step only). The flow's own RECOVER_POWER
# step after global routing stops on the two corners (STA-0103) and stays 0.
export TREE_RECOVER_POWER = 0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Layers and capacity adjustments come from FASTROUTE_TCL in config.mk. The
# die edge strips get their whole capacity back ahead of each global route
# when EDGE_STRIP_CAPACITY is 1.
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/edge_strips.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 30

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Decap cells break rule M1.b of the kit, so only plain fill cells are placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_timing.tcl
