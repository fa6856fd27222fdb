# -----------------------------------------------------------------------------
# spares_fix.tcl: legalized spare cells fixed in place
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# Fixed cells stay where they are in every later legalization, and no
# repair step resizes or reuses them, since they are marked do-not-touch
set block [ord::get_db_block]
set fixed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 985 "Spare plan: $fixed spare and tie cells fixed"
