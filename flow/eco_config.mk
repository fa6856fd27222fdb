# -----------------------------------------------------------------------------
# eco_config.mk: settings of the ECO layout runs
# -----------------------------------------------------------------------------

# Disturbance limits of the specification, for each ECO
export ECO_MAX_ADDED = 150
export ECO_MAX_MOVED = 300

# Prefix of the cells and nets that each revision adds
ECO_PREFIX_tda_eco1 = eco1
ECO_PREFIX_tda_eco2 = eco2

# The mend of the reset-domain crossings, on each delivered revision
ECO_PREFIX_tda_rdc      = rdc
ECO_PREFIX_tda_eco1_rdc = rdc
ECO_PREFIX_tda_eco2_rdc = rdc

# Margin of the mend's repair on slew and capacitance, in percent: its new
# flops load scan enable and clock branches that reach hundreds of um, which
# placement estimates read low
ECO_REPAIR_MARGIN_tda_rdc      = 30
ECO_REPAIR_MARGIN_tda_eco1_rdc = 30
ECO_REPAIR_MARGIN_tda_eco2_rdc = 30
