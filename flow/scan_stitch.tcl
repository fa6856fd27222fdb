# -----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location after global placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Chains 0 to 6 on clk, the last chain on ring_clk
set chains_clk  $::env(TDA_SCAN_CHAINS_CLK)
set chain_ring  $chains_clk
set out_gate    [$db findMaster $::env(TDA_SCAN_OUT_GATE)]

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock gate behind a pin, or the clock port where no gate stands between
proc clock_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [clock_port $iterm]
}

set flops(clk)      {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    utl::error FLW 961 "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  lappend flops($clock) $inst
  lappend branch([clock_branch [$inst findITerm CLK]]) $inst
}

# -----------------------------------------------------------------------------
# Order along a Hilbert curve
# -----------------------------------------------------------------------------

# Consecutive flops on the curve stand close together, so any run of it is
# a compact region and the chains need short wires only
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set upper [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $upper)}]
    if {!$upper} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die    [$block getDieArea]
set order  10
set extent [expr {double(max([$die dx], [$die dy])) / (1 << $order)}]
proc curve_sorted {insts order extent} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list [hilbert_index $order [expr {int($x / $extent)}] [expr {int($y / $extent)}]] $inst]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Chains 0 to 6 share the clk flops, balanced within one flop; chain 7 holds
# the ring_clk flops. The flops of one clock gate follow each other, so that
# a chain passes between gated and free branches of the tree only a few
# times. Stitched by place alone, it did so at hundreds of links, whose skew
# took 60 hold buffers in shift mode.
set ordered {}
foreach name [array names branch] {
  set members_of_branch [curve_sorted $branch($name) $order $extent]
  if {[clock_port [[lindex $members_of_branch 0] findITerm CLK]] eq "clk"} {
    lassign [[lindex $members_of_branch 0] getLocation] x y
    lappend ordered [list [hilbert_index $order [expr {int($x / $extent)}] [expr {int($y / $extent)}]] $members_of_branch]
  }
}
set sorted {}
foreach pair [lsort -integer -index 0 $ordered] {
  lappend sorted {*}[lindex $pair 1]
}
if {[llength $sorted] != [llength $flops(clk)]} {
  utl::error FLW 962 "[llength $sorted] of [llength $flops(clk)] clk flops were ordered by branch"
}
set total  [llength $sorted]
set start  0
for {set chain 0} {$chain < $chains_clk} {incr chain} {
  set length [expr {$total / $chains_clk + ($chain < $total % $chains_clk ? 1 : 0)}]
  set members($chain) [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length
}
set members($chain_ring) [curve_sorted $flops(ring_clk) $order $extent]

# A synchronizer's first stage may go metastable, so it never ends a chain:
# one found at either end trades places with the nearest flop inside
proc first_stage {inst} {
  regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$inst getName]
}
proc inner_end {members} {
  for {set index 0} {$index < [llength $members] && [first_stage [lindex $members $index]]} {incr index} {}
  if {$index > 0 && $index < [llength $members]} {
    set outer [lindex $members 0]
    lset members 0 [lindex $members $index]
    lset members $index $outer
  }
  return $members
}

proc pin_point {block name} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {inst point} {
  lassign [$inst getLocation] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

for {set chain 0} {$chain <= $chain_ring} {incr chain} {
  set list $members($chain)
  set entry [pin_point $block "scan_in\[$chain\]"]
  if {[distance [lindex $list end] $entry] < [distance [lindex $list 0] $entry]} {
    set list [lreverse $list]
  }
  set list [lreverse [inner_end [lreverse [inner_end $list]]]]
  set members($chain) $list
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc net_of {iterm block} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [string map {"\\" ""} [[$iterm getInst] getName]]_q
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}
set released {}
proc attach {iterm net} {
  upvar released released
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released $old
  }
  $iterm connect $net
}

for {set chain 0} {$chain <= $chain_ring} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members($chain) {
    attach [$inst findITerm SCD] $previous
    set previous [net_of [$inst findITerm Q] $block]
  }

  # The last flop reaches scan_out through an AND gate with scan_en, in place
  # of the tie cell that held the port low. In functional operation the port
  # then stays low, as in the RTL, and shows no register's data, which can be
  # unknown after reset.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[[$tie getMaster] getName] eq $::env(TDA_TIE_CELL)} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last [lindex $members($chain) end]
  set gate [odb::dbInst_create $block $out_gate scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm X] connect $out_net
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
}

# Tie cells that held the scan inputs, removed once they drive nothing
set removed 0
foreach net [lsort -unique $released] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq $::env(TDA_TIE_CELL)} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# The new output gates join the supplies like every other cell
global_connect

# -----------------------------------------------------------------------------
# Chain list and summary
# -----------------------------------------------------------------------------

file mkdir [file dirname $::env(TDA_SCAN_CHAINS)]
set handle [open $::env(TDA_SCAN_CHAINS) w]
puts $handle "# Scan chains of tda, written by flow/scan_stitch.tcl at global placement"
puts $handle "# chain position instance (position 0 follows scan_in, the last drives scan_out)"
puts "Scan chains"
puts [format "  %-6s %-9s %7s %12s  %s" chain clock flops "wire um" "first, last"]
for {set chain 0} {$chain <= $chain_ring} {incr chain} {
  set position 0
  set length 0
  set previous [pin_point $block "scan_in\[$chain\]"]
  foreach inst $members($chain) {
    puts $handle [format "%d %d %s" $chain $position [string map {"\\" ""} [$inst getName]]]
    incr length [distance $inst $previous]
    set previous [$inst getLocation]
    incr position
  }
  puts [format "  %-6d %-9s %7d %12.0f  %s, %s" $chain [expr {$chain == $chain_ring ? "ring_clk" : "clk"}] \
    $position [expr {double($length) / $dbu}] \
    [[lindex $members($chain) 0] getName] [[lindex $members($chain) end] getName]]
}
close $handle
puts "Scan chains: $removed tie cells removed, order in $::env(TDA_SCAN_CHAINS)"
