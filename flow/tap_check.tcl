# -----------------------------------------------------------------------------
# tap_check.tcl: every row piece within reach of a tap on both wells
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($::env(TDA_TAP_REACH) * $dbu)}]

# Taps by the row they stand in
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    set box [$inst getBBox]
    lappend taps([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# Farthest point of a row piece from the nearest of the given taps
proc farthest {low high taps} {
  set spans {}
  foreach tap $taps {
    lassign $tap x0 x1
    if {$x1 > $low - 100000 && $x0 < $high + 100000} {
      lappend spans $tap
    }
  }
  if {[llength $spans] == 0} {
    return [expr {$high - $low}]
  }
  set spans [lsort -integer -index 0 $spans]
  set far [expr {max([lindex $spans 0 0] - $low, $high - [lindex [lsort -integer -index 1 $spans] end 1])}]
  set reached [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    lassign $span x0 x1
    if {$x0 > $reached} {
      set far [expr {max($far, ($x0 - $reached) / 2)}]
    }
    set reached [expr {max($reached, $x1)}]
  }
  return $far
}

# A row shares its upper well with the row above and its lower well with the
# row below, so the taps of both rows serve that well
set pieces 0
set short  0
set faults 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low    [$box xMin]
  set high   [$box xMax]
  set bottom [$box yMin]
  set top    [$box yMax]
  set height [expr {$top - $bottom}]
  incr pieces
  if {$high - $low < 2 * $reach} {
    incr short
  }
  set own [expr {[info exists taps($bottom)] ? $taps($bottom) : {}}]
  set above [expr {[info exists taps($top)] ? $taps($top) : {}}]
  set below_row [expr {$bottom - $height}]
  set below [expr {[info exists taps($below_row)] ? $taps($below_row) : {}}]
  foreach well {upper lower} neighbours [list $above $below] {
    set far [farthest $low $high [concat $own $neighbours]]
    if {$far > $reach} {
      puts [format "Row %s (%.2f to %.2f um): a point of its %s well lies %.2f um from a tap" \
        [$row getName] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $well \
        [expr {double($far) / $dbu}]]
      incr faults
    }
  }
}

puts "Taps: $pieces row pieces, $short shorter than twice the reach, $faults wells out of reach"
if {$faults > 0} {
  utl::error FLW 931 "$faults row wells are not within $::env(TDA_TAP_REACH) um of a tap"
}
