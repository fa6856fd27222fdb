# -----------------------------------------------------------------------------
# floorplan.tcl: L outline sized from the netlist's area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Areas from the netlist
# -----------------------------------------------------------------------------

# Flops are counted at the area of the scan flops that replace them
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name ""
  if {[regsub {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] {sky130_fd_sc_hd__s\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      set master $twin
      incr flop_count
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps take one site per twice the platform's tap distance in every row
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width  [expr {double([$tap_master getWidth]) / $dbu}]
set handle [open $::env(TAPCELL_TCL)]
regexp -- {-distance\s+([0-9.]+)} [read $handle] -> tap_distance
close $handle
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]

# Utilization counts cells, taps and macros over the L core
set utilization [expr {$::env(TDA_UTILIZATION) / 100.0}]
set core_needed [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# -----------------------------------------------------------------------------
# Macro arrangement limits
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if {[string match *line* [$inst getName]]} {
    lassign $size line_width line_height
  } elseif {[string match *bank* [$inst getName]]} {
    lassign $size bank_width bank_height
  }
}

set share   $::env(TDA_NOTCH_SHARE)
set channel $::env(TDA_CHANNEL)
set edge    $::env(TDA_EDGE_MARGIN)
set strip   $::env(TDA_WINDOW_STRIP)
set stack   $::env(TDA_STACK_CHANNEL)
set row_grid [lindex $::env(TDA_MACRO_ROW_GRID) 0]

# Front arm: banks, channel, line buffers and window strip across the arm.
# Lower band: two banks in the southwest, a channel, the rear banks.
set width_least [expr {max(($edge + $bank_width + $channel + $line_width + $strip) / (1.0 - $share),
                           2 * $edge + 3 * $bank_width + $stack + $channel)}]

# Rear column under the notch: window strip, line buffers, two banks; each
# macro top may drop by one row grid step
set height_least [expr {max(($edge + $strip + $line_height + 2 * $stack + 2 * $bank_height + 3 * $row_grid) / (1.0 - $share),
                            2 * $edge + 3 * $bank_height + $stack + $channel + 3 * $row_grid)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set site_height [expr {double([$site getHeight]) / $dbu}]
lassign $::env(TDA_CORE_MARGIN) margin_x margin_y

# Width whose L core holds the needed area, at a given height or square
proc fit_width {needed share margin_x margin_y height} {
  set low 100.0
  set high 20000.0
  while {$high - $low > 0.01} {
    set width [expr {($low + $high) / 2}]
    set tall [expr {$height eq "" ? $width : $height}]
    set area [expr {($width - 2 * $margin_x) * ($tall - 2 * $margin_y) - $share * $width * $share * $tall}]
    if {$area < $needed} {
      set low $width
    } else {
      set high $width
    }
  }
  return $high
}

# Square unless the macros need more height or width. Once the RTL is frozen
# the outline is given and the utilization follows from it.
if {[env_var_exists_and_non_empty TDA_FROZEN_OUTLINE]} {
  lassign $::env(TDA_FROZEN_OUTLINE) width height
} else {
  set width  [fit_width $core_needed $share $margin_x $margin_y ""]
  set height $width
  if {$height < $height_least} {
    set height $height_least
    set width [fit_width $core_needed $share $margin_x $margin_y $height]
  }
  if {$width < $width_least} {
    set width $width_least
  }
}

# Rows and sites in whole numbers, notch edges on the row and site grid
set sites [expr {round(($width - 2 * $margin_x) / $site_width)}]
set rows  [expr {round(($height - 2 * $margin_y) / $site_height)}]
set width  [expr {$sites * $site_width + 2 * $margin_x}]
set height [expr {$rows * $site_height + 2 * $margin_y}]
set notch_width  [expr {round($share * $width / $site_width) * $site_width}]
set notch_height [expr {round($share * $height / $site_height) * $site_height}]
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]

set core_area [expr {$sites * $site_width * $rows * $site_height - $notch_width * $notch_height}]
set tap_area  [expr {$tap_share * ($core_area - $macro_area)}]
set estimate  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
set ::env(TDA_NOTCH) [format "%.3f %.3f" $notch_x $notch_y]

puts "Outline"
puts [format "  die               %9.2f x %9.2f um" $width $height]
puts [format "  notch             %9.2f x %9.2f um from (%.2f, %.2f)" $notch_width $notch_height $notch_x $notch_y]
puts [format "  least for macros  %9.2f x %9.2f um" $width_least $height_least]
puts [format "  L core            %12.0f um2" $core_area]
puts [format "  cells             %12.0f um2 (%d flops at scan flop area)" $cell_area $flop_count]
puts [format "  taps, estimated   %12.0f um2" $tap_area]
puts [format "  macros            %12.0f um2" $macro_area]
puts [format "  utilization       %12.2f %%" $estimate]
