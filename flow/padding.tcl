# -----------------------------------------------------------------------------
# padding.tcl: one free site beside each tie cell
# -----------------------------------------------------------------------------

# A tie cell that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2
# rule, so every legalization keeps a site free on both of its sides
set_placement_padding -masters $::env(TDA_TIE_CELL) -left 1 -right 1
