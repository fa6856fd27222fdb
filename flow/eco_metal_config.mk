# -----------------------------------------------------------------------------
# eco_metal_config.mk: settings of the metal-only ECO runs
# -----------------------------------------------------------------------------

# Prefix of the nets that each revision adds, and its table of spare cells
ECO_PREFIX_tda_100_eco3 = eco3
ECO_TABLE_tda_100_eco3  = $(FLOW_ROOT)/flow/eco3_table.tcl

# New flops join a leaf of this port, with a branch of at most this many um
export ECO_CLOCK_PORT   = clk
export ECO_CLOCK_BRANCH = 40

# Loads further than ECO_LONG_NET um from a new net's driver get a spare
# buffer, taken no further than ECO_BUFFER_REACH um from that driver. A spare
# buffer drives up to ECO_BUFFER_SPAN um before a second one takes over.
export ECO_LONG_NET     = 120
export ECO_BUFFER_REACH = 120
export ECO_BUFFER_SPAN  = 600

# Least hold slack at ff, in ns, of a new or rewired pin before routing
export ECO_HOLD_MARGIN  = 0.05
