# -----------------------------------------------------------------------------
# eco_metal_config.mk: settings of the metal-only ECO runs
# -----------------------------------------------------------------------------

# Prefix of the nets that each revision adds, and its table of spare cells
ECO_PREFIX_tda_100_eco3     = eco3
ECO_TABLE_tda_100_eco3      = $(FLOW_ROOT)/flow/eco3_table.tcl
ECO_PREFIX_tda_100_rdc      = rdc
ECO_TABLE_tda_100_rdc       = $(FLOW_ROOT)/flow/rdc_table.tcl
ECO_PREFIX_tda_100_eco3_rdc = rdc
ECO_TABLE_tda_100_eco3_rdc  = $(FLOW_ROOT)/flow/rdc_eco3_table.tcl

# New flops join a leaf of their registers' clock port, with a branch of at
# most this many um. The stop test joins its flop to a leaf of ECO_CLOCK_PORT.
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

# Register pins held high take the HI output of a spare tie within
# ECO_TIE_REACH um, at most ECO_TIE_FANOUT pins a tie
export ECO_TIE_REACH    = 250
export ECO_TIE_FANOUT   = 72
