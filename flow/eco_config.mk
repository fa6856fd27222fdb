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
