# -----------------------------------------------------------------------------
# macros.tcl: SRAM placement along the data flow
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

# -----------------------------------------------------------------------------
# Outline and notch
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [microns [$die xMax]]
set height [microns [$die yMax]]
set core_x [microns [$core xMin]]

# The notch is the widest of the obstructions that hold the die's northeast
# corner, since those on the pin layers stand back from its edges
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}
if {$notch_x == [$die xMax]} {
  utl::error FLW 911 "No notch obstruction at the northeast corner of the die"
}
set notch_x [microns $notch_x]
set notch_y [microns $notch_y]

set channel [expr {double($::env(TDA_CHANNEL))}]
set edge    [expr {double($::env(TDA_EDGE_MARGIN))}]
set strip   [expr {double($::env(TDA_WINDOW_STRIP))}]
set stack   [expr {double($::env(TDA_STACK_CHANNEL))}]
lassign $::env(TDA_MACRO_ROW_GRID) row_grid row_offset

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# -----------------------------------------------------------------------------
# Grid helpers
# -----------------------------------------------------------------------------

# Nearest point of the grid offset + k * step below or above a value. Top
# edges sit just above a multiple of the row grid, where the SRAM pins route
# cleanly, and left edges on the site grid.
proc snap {value step offset direction} {
  set steps [expr {($value - $offset) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  expr {$offset + $steps * $step}
}

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 912 "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

set memories {
  front_line0    sky130_sram_1kbyte_1rw1r_8x1024_8
  front_line1    sky130_sram_1kbyte_1rw1r_8x1024_8
  rear_line0     sky130_sram_1kbyte_1rw1r_8x1024_8
  rear_line1     sky130_sram_1kbyte_1rw1r_8x1024_8
  front_bank_lbp sky130_sram_2kbyte_1rw1r_32x512_8
  front_bank_p0  sky130_sram_2kbyte_1rw1r_32x512_8
  front_bank_p90 sky130_sram_2kbyte_1rw1r_32x512_8
  rear_bank_lbp  sky130_sram_2kbyte_1rw1r_32x512_8
  rear_bank_p0   sky130_sram_2kbyte_1rw1r_32x512_8
  rear_bank_p90  sky130_sram_2kbyte_1rw1r_32x512_8
}
foreach {memory master_name} $memories {
  set inst [find_macro $block *${memory}*]
  set master [$inst getMaster]
  if {[$master getName] ne $master_name} {
    utl::error FLW 913 "[$inst getName] is a [$master getName], not a $master_name"
  }
  set macro($memory) $inst
  set size($memory) [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign $size(front_line0)    line_width line_height
lassign $size(front_bank_lbp) bank_width bank_height

# -----------------------------------------------------------------------------
# Arrangement
# -----------------------------------------------------------------------------

# Port 1 (read) holds the top and right edges in R0, port 0 (write) the bottom
# and left. Each macro is mirrored, never turned, so that its read side faces
# the window strip or the channel towards the notch's inner corner.

# Front view, in the arm: line buffers against the window strip on the notch
# edge facing west, their reads towards each other; banks along the west edge
set top [snap [expr {$height - $edge}] $row_grid $row_offset down]
set x   [snap [expr {$notch_x - $strip - $line_width}] $site_width $core_x down]
set place(front_line1) [list $x [expr {$top - $line_height}] MX]
set top [snap [expr {$top - $line_height - $stack}] $row_grid $row_offset down]
set place(front_line0) [list $x [expr {$top - $line_height}] R0]

set top [snap [expr {$height - $edge}] $row_grid $row_offset down]
set x   [snap $edge $site_width $core_x up]
set place(front_bank_lbp) [list $x [expr {$top - $bank_height}] MX]
set top [snap [expr {$top - $bank_height - $stack}] $row_grid $row_offset down]
set place(front_bank_p0) [list $x [expr {$top - $bank_height}] MX]

# Rear view, in the lower band: line buffers under the window strip on the
# notch edge facing south, reads towards the strip; banks along the east edge
set top [snap [expr {$notch_y - $strip}] $row_grid $row_offset down]
set x   [snap [expr {$width - $edge - $line_width}] $site_width $core_x down]
set place(rear_line1) [list $x [expr {$top - $line_height}] MY]
set x   [snap [expr {$x - $stack - $line_width}] $site_width $core_x down]
set place(rear_line0) [list $x [expr {$top - $line_height}] R0]

set top [snap [expr {$top - $line_height - $stack}] $row_grid $row_offset down]
set x   [snap [expr {$width - $edge - $bank_width}] $site_width $core_x down]
set place(rear_bank_lbp) [list $x [expr {$top - $bank_height}] MY]
set top [snap [expr {$top - $bank_height - $stack}] $row_grid $row_offset down]
set place(rear_bank_p0) [list $x [expr {$top - $bank_height}] MY]

# One bank of each view in the southwest, reads facing the lower band
set top [snap [expr {$edge + $bank_height}] $row_grid $row_offset up]
set x   [snap $edge $site_width $core_x up]
set place(front_bank_p90) [list $x [expr {$top - $bank_height}] R0]
set x   [snap [expr {$x + $bank_width + $stack}] $site_width $core_x up]
set place(rear_bank_p90) [list $x [expr {$top - $bank_height}] R0]

foreach memory [array names place] {
  lassign $place($memory) x y orient
  place_macro -macro_name [$macro($memory) getName] -location [list $x $y] -orientation $orient -exact
  $macro($memory) setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every macro edge has pins, so every edge keeps a channel to the next macro
# and a margin to the die and notch edges
set boxes {}
foreach memory [lsort [array names place]] {
  set box [$macro($memory) getBBox]
  lappend boxes $memory [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set faults 0
foreach {memory box} $boxes {
  lassign $box x0 y0 x1 y1
  set clear [expr {min($x0, $y0, $width - $x1, $height - $y1)}]
  if {$x1 > $notch_x - $edge && $y1 > $notch_y - $edge} {
    set clear [expr {max($notch_x - $x1, $notch_y - $y1)}]
  }
  if {$clear < $edge - 0.001} {
    puts [format "Macro %s lies %.2f um from the outline" $memory $clear]
    incr faults
  }
  foreach {other other_box} $boxes {
    if {$other <= $memory} {
      continue
    }
    lassign $other_box u0 v0 u1 v1
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    if {max($gap_x, $gap_y) < $channel - 0.001} {
      puts [format "Macros %s and %s leave a channel of %.2f um" $memory $other [expr {max($gap_x, $gap_y)}]]
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 914 "$faults macro spacing faults"
}

puts "Macros"
foreach {memory box} $boxes {
  puts [format "  %-16s %-5s %9.2f %9.2f %9.2f %9.2f" $memory [$macro($memory) getOrient] {*}$box]
}
