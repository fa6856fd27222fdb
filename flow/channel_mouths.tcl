# -----------------------------------------------------------------------------
# channel_mouths.tcl: soft blockages where channels between macros open
# -----------------------------------------------------------------------------

# Used only once global routing overflows at the mouths: the placer then
# keeps logic out of each channel's open ends
if {!$::env(TDA_CHANNEL_BLOCKAGES)} {
  return
}

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set depth [expr {round($::env(TDA_CHANNEL) * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set mouths 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 >= $x1 && $u0 - $x1 <= 4 * $depth && $v0 < $y1 && $v1 > $y0} {
      set low  [expr {max($y0, $v0)}]
      set high [expr {min($y1, $v1)}]
      set blockage [odb::dbBlockage_create $block $x1 $low $u0 [expr {$low + $depth}]]
      $blockage setSoft
      set blockage [odb::dbBlockage_create $block $x1 [expr {$high - $depth}] $u0 $high]
      $blockage setSoft
      incr mouths 2
    }
    if {$v0 >= $y1 && $v0 - $y1 <= 4 * $depth && $u0 < $x1 && $u1 > $x0} {
      set low  [expr {max($x0, $u0)}]
      set high [expr {min($x1, $u1)}]
      set blockage [odb::dbBlockage_create $block $low $y1 [expr {$low + $depth}] $v0]
      $blockage setSoft
      set blockage [odb::dbBlockage_create $block [expr {$high - $depth}] $y1 $high $v0]
      $blockage setSoft
      incr mouths 2
    }
  }
}
puts "Channel mouths: $mouths soft blockages"
