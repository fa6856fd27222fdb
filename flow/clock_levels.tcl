# -----------------------------------------------------------------------------
# clock_levels.tcl: clk tree level by level at one corner
# -----------------------------------------------------------------------------

set root    $::env(FLOW_ROOT)
set stage   $::env(FLOW_STAGE)
set corner  $::env(FLOW_CORNER)
set reports $::env(FLOW_OUT)/reports
file mkdir $reports

# Cells and extraction rules of the corner, as in the clock report
set libraries {
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
lassign [dict get $libraries $corner] library rc
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library
foreach lib [glob $root/build/tda/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(FLOW_RESULTS)/$stage.odb
set ::clock_tree_built 1
read_sdc $root/constraints/tda_func.sdc
source $::env(FLOW_PARASITICS)
if {[string match 5_route* $stage]} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
  write_spef $reports/clock_levels_${stage}_$corner.spef
  read_spef $reports/clock_levels_${stage}_$corner.spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Walk from the clock port
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Behind an odd number of inverters the register edge is the pin's falling one
proc arrival {iterm inverted} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {$::to_um * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}
}

# Each level holds the cells driven by the level above. A clock gate starts a
# gated branch, whose sinks are counted with the gate.
set level 0
set nets  [list [[$block findBTerm clk] getNet]]
set gates {}
set sinks [dict create free {} gated {}]
array set branch_of {}
array set inverted {}
set branch_of([lindex $nets 0]) free
set inverted([lindex $nets 0]) 0
set rows {}

while {[llength $nets] > 0} {
  incr level
  set next {}
  set masters [dict create]
  set wire 0.0
  set times {}
  set sink_count 0
  foreach net $nets {
    set wire [expr {$wire + [net_length $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__diode_* $master]} {
        continue
      }
      set out    [output_of $inst]
      if {[regexp {__s?dlclkp_} $master] && $out ne "NULL"} {
        set branch_of([$out getNet]) [$inst getName]
        set inverted([$out getNet]) $inverted($net)
        lappend gates [list [$inst getName] $level [arrival $iterm $inverted($net)]]
        lappend next [$out getNet]
        dict incr masters $master
      } elseif {[regexp {__(clk)?(buf|inv|bufinv|bufbuf|invlp)_|__clkdlybuf} $master] && $out ne "NULL"} {
        set flip [regexp {inv} $master]
        set branch_of([$out getNet]) $branch_of($net)
        set inverted([$out getNet]) [expr {$inverted($net) ^ $flip}]
        lappend next [$out getNet]
        lappend times [arrival $out $inverted([$out getNet])]
        dict incr masters $master
      } else {
        set key [expr {$branch_of($net) eq "free" ? "free" : "gated"}]
        dict lappend sinks $key [list [arrival $iterm $inverted($net)] $branch_of($net) $level]
        incr sink_count
      }
    }
  }
  set mean [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : 0.0}]
  lappend rows [list $level $wire $mean $masters $sink_count]
  set nets [lsort -unique $next]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc mean_of {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

set handle [open $reports/clock_levels_${stage}_$corner.rpt w]
puts $handle "clk tree by level, $stage, $corner, rising edge, ns and um (wire as half-perimeter of each net)"
puts $handle [format "%-6s %10s %10s %7s  %s" Level "Wire um" "Arrival" "Sinks" "Cells driven from the level above"]
foreach row $rows {
  lassign $row level wire mean masters sink_count
  set text {}
  dict for {master count} $masters {
    lappend text "[regsub {sky130_fd_sc_hd__} $master {}] $count"
  }
  puts $handle [format "%-6d %10.0f %10.3f %7d  %s" $level $wire $mean $sink_count [join $text ", "]]
}

puts $handle ""
puts $handle "Sinks by branch"
puts $handle [format "%-8s %7s %10s %10s %10s %12s" Branch Sinks "Mean" "Latest" "Earliest" "Mean level"]
foreach key {free gated} {
  set times  [lmap item [dict get $sinks $key] {lindex $item 0}]
  set levels [lmap item [dict get $sinks $key] {lindex $item 2}]
  if {[llength $times] == 0} {
    continue
  }
  set sorted [lsort -real $times]
  puts $handle [format "%-8s %7d %10.3f %10.3f %10.3f %12.1f" $key [llength $times] [mean_of $times] \
    [lindex $sorted end] [lindex $sorted 0] [mean_of $levels]]
}

# Each gate with the level at which it is rooted, its clock arrival and the
# sinks of its branch
puts $handle ""
puts $handle "Clock gates"
puts $handle [format "%-52s %6s %10s %7s %10s" Gate Level "Gate in" Sinks "Sink mean"]
foreach gate [lsort -index 2 -real $gates] {
  lassign $gate name level time
  set own [lmap item [dict get $sinks gated] {expr {[lindex $item 1] eq $name ? [lindex $item 0] : [continue]}}]
  puts $handle [format "%-52s %6d %10.3f %7d %10.3f" $name $level $time [llength $own] [mean_of $own]]
}
close $handle
puts "Wrote $reports/clock_levels_${stage}_$corner.rpt"
