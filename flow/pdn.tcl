# -----------------------------------------------------------------------------
# pdn.tcl: power grid over the L, straps in every channel
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc microns {value} {
  expr {double($value) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Strap pitch from the narrowest channels
# -----------------------------------------------------------------------------

set strap_width 1.6
set halo        2.0

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set narrowest_x 1e9
set narrowest_y 1e9
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0} {
      set narrowest_x [expr {min($narrowest_x, $u0 - $x1)}]
    }
    if {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0} {
      set narrowest_y [expr {min($narrowest_y, $v0 - $y1)}]
    }
  }
}

# A strap set repeats at the pitch and holds one strap of each net, so any
# channel at least one pitch and one strap wide past the halos holds both.
# Pitches are whole multiples of two routing tracks.
proc set_pitch {channel halo width layer} {
  set track [expr {[$layer getPitch] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  expr {floor(($channel - 2 * $halo - $width) / (2 * $track)) * 2 * $track}
}
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set pitch_met4 [set_pitch $narrowest_x $halo $strap_width $met4]
set pitch_met5 [set_pitch $narrowest_y $halo $strap_width $met5]
set offset_met4 [expr {$pitch_met4 / 4}]
set offset_met5 [expr {$pitch_met5 / 4}]

puts [format "Grid: narrowest channels %.2f um across and %.2f um high" $narrowest_x $narrowest_y]
puts [format "Grid: met4 straps every %.2f um, met5 straps every %.2f um" $pitch_met4 $pitch_met5]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $pitch_met4 -offset $offset_met4
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $pitch_met5 -offset $offset_met5
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# Channel straps
# -----------------------------------------------------------------------------

# Row pieces narrower than a strap set, such as those between a macro and
# the core edge, get a strap of each net that the core grid leaves out
set core_x [microns [[$block getCoreArea] xMin]]
set core_w [microns [[$block getCoreArea] dx]]
set track  [microns [$met4 getPitch]]
set spacing 1.6

proc core_straps {low high core_x offset pitch width} {
  set straps {}
  set first [expr {int(floor(($low - $core_x - $offset) / $pitch)) - 1}]
  for {set k $first} {$core_x + $offset + $k * $pitch < $high} {incr k} {
    set x [expr {$core_x + $offset + $k * $pitch}]
    lappend straps [list VDD $x [expr {$x + $width}]]
    set x [expr {$x + $pitch / 2}]
    lappend straps [list VSS $x [expr {$x + $width}]]
  }
  return $straps
}

set bands {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [list [microns [$box xMin]] [microns [$box xMax]]]
  if {[lsearch -exact $bands $band] < 0} {
    lappend bands $band
  }
}

set added {}
foreach band $bands {
  lassign $band low high
  set usable_low  [expr {$low + $halo}]
  set usable_high [expr {$high - $halo}]
  set straps [concat [core_straps $low $high $core_x $offset_met4 $pitch_met4 $strap_width] $added]
  foreach net {VDD VSS} {
    set present 0
    foreach strap $straps {
      lassign $strap strap_net x0 x1
      if {$strap_net eq $net && $x0 >= $usable_low && $x1 <= $usable_high} {
        set present 1
      }
    }
    if {$present} {
      continue
    }
    set middle [expr {($usable_low + $usable_high - $strap_width) / 2}]
    set placed 0
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      set x0 [expr {$middle + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $track}]
      set x0 [expr {$core_x + round(($x0 - $core_x) / $track) * $track}]
      set x1 [expr {$x0 + $strap_width}]
      if {$x0 < $usable_low || $x1 > $usable_high} {
        continue
      }
      set clear 1
      foreach strap $straps {
        lassign $strap strap_net u0 u1
        if {$x0 < $u1 + $spacing && $x1 > $u0 - $spacing} {
          set clear 0
        }
      }
      if {$clear} {
        lappend added [list $net $x0 $x1]
        lappend straps [list $net $x0 $x1]
        set placed 1
      }
    }
    if {!$placed} {
      utl::error FLW 941 [format "No room for a %s strap between %.2f and %.2f um" $net $low $high]
    }
  }
}

set index 0
foreach strap $added {
  lassign $strap net x0 x1
  define_pdn_grid -name channel_$index -voltage_domains CORE
  add_pdn_stripe -grid channel_$index -layer met4 -width $strap_width -pitch $core_w \
    -offset [expr {$x0 - $core_x}] -number_of_straps 1 -nets $net
  add_pdn_connect -grid channel_$index -layers {met1 met4}
  add_pdn_connect -grid channel_$index -layers {met4 met5}
  puts [format "Grid: %s channel strap at x = %.2f um" $net $x0]
  incr index
}
puts "Grid: [llength $added] channel straps added for row pieces that the core grid misses"

# -----------------------------------------------------------------------------
# SRAM rings
# -----------------------------------------------------------------------------

# The rings' vertical met4 parts are joined from the met5 straps that cross them
define_pdn_grid -name srams -macro -cells {sky130_sram_.*} -orient {R0 R180 MX MY} \
  -halo $halo -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
