# -----------------------------------------------------------------------------
# grt_repair.tcl: scan enable slew and antennas on the global routes
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# The stage's own repair keeps scan_en constant and so passes its tree by:
# the case is lifted for the tree's repair on the routed wires
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(TDA_SCAN_ENABLE_SLEW_MARGIN)
read_sdc $::env(TDA_SDC)

global_route -start_incremental
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# A margin of 30% below the rule's ratio leaves room for the detailed routes,
# which run longer than the guides
repair_antennas $::env(TDA_ANTENNA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
