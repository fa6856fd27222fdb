# -----------------------------------------------------------------------------
# cts_repair.tcl: constraints on the built trees, then timing repair
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(TDA_SDC)

# -----------------------------------------------------------------------------
# Clocks without a tree
# -----------------------------------------------------------------------------

# A clock with few registers can be left on its port net alone, which
# sign-off counts as no tree. A built tree leaves one root cell on the port.
set block [ord::get_db_block]
foreach clock [get_clocks *] {
  foreach port [lmap source [get_property $clock sources] {get_full_name $source}] {
    set net [[$block findBTerm $port] getNet]
    set loads [llength [$net getITerms]]
    if {$loads > 1} {
      puts "Clock $port: $loads loads on the port net, root buffer added"
      insert_buffer -net [$net getName] -buffer_cell $::env(TDA_CLOCK_ROOT_BUFFER) \
        -buffer_name ${port}_root -net_name ${port}_root
    }
  }
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Both modes hold scan_en constant, so the timer gives its tree no slew and
# repair passes it by, while sign-off holds every pin to the slew limit. The
# case is lifted while the tree is repaired, with a margin for the wires.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(TDA_SCAN_ENABLE_SLEW_MARGIN)
read_sdc $::env(TDA_SDC)

# -----------------------------------------------------------------------------
# Functional mode
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

# -----------------------------------------------------------------------------
# Shift mode hold
# -----------------------------------------------------------------------------

# The chains run from each flop's output straight to the next one's scan
# input, paths that the functional constraints switch off with scan_en, so
# their hold is repaired under the shift constraints
read_sdc $::env(TDA_SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

read_sdc $::env(TDA_SDC)

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
