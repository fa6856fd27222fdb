# -----------------------------------------------------------------------------
# notch.tcl: keep the northeast notch free of rows, cells and wires
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign $::env(TDA_NOTCH) notch_x notch_y
set notch_x [expr {round($notch_x * $dbu)}]
set notch_y [expr {round($notch_y * $dbu)}]

# The notch edges keep the same margin to the rows as the die edges
set cut_x [expr {$notch_x - [$core xMin]}]
set cut_y [expr {$notch_y - [$core yMin]}]

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $cut_y || [$box xMax] <= $cut_x} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set pitch  [$row getSpacing]
  set count  [expr {($cut_x - [lindex $origin 0]) / $pitch}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $pitch
  }
  incr trimmed
}

# -----------------------------------------------------------------------------
# Placement blockage and routing obstructions
# -----------------------------------------------------------------------------

odb::dbBlockage_create $block $cut_x $cut_y [$die xMax] [$die yMax]

# On the pin layers the obstruction stands one routing track back from the
# notch edges: the pins on those edges keep their spacing to it, and no wire
# fits in between
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set setback 0
  if {[$layer getName] in $::env(TDA_PIN_LAYERS)} {
    set setback [$layer getPitch]
  }
  odb::dbObstruction_create $block $layer [expr {$notch_x + $setback}] [expr {$notch_y + $setback}] \
    [$die xMax] [$die yMax]
}

puts [format "Notch from (%.2f, %.2f): %d rows trimmed, rows end at (%.2f, %.2f)" \
  [expr {double($notch_x) / $dbu}] [expr {double($notch_y) / $dbu}] $trimmed \
  [expr {double($cut_x) / $dbu}] [expr {double($cut_y) / $dbu}]]
