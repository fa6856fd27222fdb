# -----------------------------------------------------------------------------
# placed_report.tcl: slow-corner timing and floorplan figures after placement
# -----------------------------------------------------------------------------

set root    $::env(FLOW_ROOT)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Slow corner only: ss, 1.60 V, 100 C, with the SRAMs' typical views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $root/build/tda/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/3_place.odb
read_sdc $root/constraints/tda_func.sdc
source $::env(FLOW_PARASITICS)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set summary [open $reports/placed_timing.rpt w]
puts $summary "Placed design, ss_100C_1v60, estimated wires, ideal clocks"
puts $summary ""
puts $summary [format "%-24s %10.3f ns" "WNS (setup)" [expr {min(0.0, [sta::worst_slack_cmd max] * 1e9)}]]
puts $summary [format "%-24s %10.3f ns" "TNS (setup)" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "%-24s %10.3f ns" "Worst slack (setup)" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "%-24s %10.3f ns" "Worst slack (hold)" [expr {[sta::worst_slack_cmd min] * 1e9}]]

set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $summary [format "%-24s %10d" "Failing endpoints" [llength $failing]]
puts $summary ""

# The 200 worst endpoints, failing or not, show where the long paths lie
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $worst] < 200} {
    lappend worst $path
  }
}

# Failing paths by the units they start and end in, the first level of the
# instance name, since the long ones are mended in the RTL
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    return "port"
  }
  return "top"
}
set by_units [dict create]
foreach path $worst {
  set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
  set slack [expr {[$path slack] * 1e9}]
  if {[dict exists $by_units $key]} {
    lassign [dict get $by_units $key] count least
    dict set by_units $key [list [expr {$count + 1}] [expr {min($least, $slack)}]]
  } else {
    dict set by_units $key [list 1 $slack]
  }
}
puts $summary "The [llength $worst] worst endpoints by start and end unit"
puts $summary [format "  %-60s %8s %10s" "Start unit -> end unit" "Count" "Worst ns"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $by_units] {
  lassign $value count least
  puts $summary [format "  %-60s %8d %10.3f" $key $count $least]
}
puts $summary ""
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/placed_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

# -----------------------------------------------------------------------------
# Distance from the SRAM pins to the cells on their nets
# -----------------------------------------------------------------------------

set distances [open $reports/placed_macro_reach.rpt w]
puts $distances "Distance from each SRAM signal pin to the cell that drives it, or to the"
puts $distances "nearest cell that it drives, in um, by port"
puts $distances [format "  %-28s %-5s %6s %8s %8s %8s" Macro Port Pins Median 95% Max]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set reach(0) {}
  set reach(1) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    # Clock pins wait for the tree
    if {[string match clk* $pin]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }
    set nearest ""
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[$iterm isOutputSignal] == [$other isOutputSignal]} {
        continue
      }
      set box [$cell getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    # The port is the last digit of the pin's name, as in addr1 or din0
    if {$nearest ne ""} {
      set port [string index [regsub {\[.*\]$} $pin ""] end]
      lappend reach($port) $nearest
    }
  }
  foreach port {1 0} {
    set values [lsort -real $reach($port)]
    set count [llength $values]
    if {$count == 0} {
      continue
    }
    puts $distances [format "  %-28s %-5s %6d %8.1f %8.1f %8.1f" [$inst getName] $port $count \
      [lindex $values [expr {$count / 2}]] [lindex $values [expr {int(0.95 * ($count - 1))}]] [lindex $values end]]
  }
}
close $distances

# -----------------------------------------------------------------------------
# Trial global route
# -----------------------------------------------------------------------------

# Only to judge congestion at the channel mouths; the routes are not kept
set handle [open $root/flow/config.mk]
set config [read $handle]
close $handle
regexp -line {^export MIN_ROUTING_LAYER[ \t]*=[ \t]*(\S+)} $config -> low_layer
regexp -line {^export MAX_ROUTING_LAYER[ \t]*=[ \t]*(\S+)} $config -> high_layer
regexp -line {^export TDA_LAYER_ADJUSTMENTS[ \t]*=[ \t]*(.*)$} $config -> adjustments
set_routing_layers -signal $low_layer-$high_layer
foreach {layer share} $adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete $reports/placed_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/placed_congestion.rpt

# The congestion report is written only where routes overflow
set summary [open $reports/placed_timing.rpt a]
if {[file exists $reports/placed_congestion.rpt]} {
  set handle [open $reports/placed_congestion.rpt]
  set overflow [llength [regexp -all -inline -line {^violation type} [read $handle]]]
  close $handle
  puts $summary "Trial global route ($low_layer to $high_layer): $overflow overflowing areas, see placed_congestion.rpt"
} else {
  puts $summary "Trial global route ($low_layer to $high_layer): no overflow"
}
close $summary
