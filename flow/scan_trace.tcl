# -----------------------------------------------------------------------------
# scan_trace.tcl: chains of the routed design against the chain list
# -----------------------------------------------------------------------------

read_db $::env(FLOW_RESULTS)/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]

# Scan inputs reached from a net through buffers and inverter pairs, which
# repair and hold fixing may have put into a chain, and through the stitched
# AND gate with scan_en ahead of each scan_out
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match scan_out_gate_* [$inst getName]]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|dlybuf)[a-z0-9]*_\d+$} $master]} {
        set output [$inst findITerm Y]
        set flip 1
        if {$output eq "NULL"} {
          set output [$inst findITerm X]
          set flip 0
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$flip ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through the tree's buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

set faults 0
set traced {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      puts "FAIL chain $chain position $position: [llength $loads] scan loads"
      incr faults
      break
    }
    lassign [lindex $loads 0] kind target inverted
    if {$inverted} {
      puts "FAIL chain $chain position $position: the chain is inverted"
      incr faults
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts "FAIL chain $chain ends on $target"
        incr faults
      }
      break
    }
    lappend traced [list $chain $position [string map {"\\" ""} [$target getName]]]
    lappend clocks($chain) [clock_port [$target findITerm CLK]]
    lappend members($chain) $target
    set net [[$target findITerm Q] getNet]
    incr position
  }
  puts [format "Chain %d: %d flops" $chain $position]
}

# -----------------------------------------------------------------------------
# Scan targets
# -----------------------------------------------------------------------------

# Chains 0 to 6 hold clk flops and differ by one flop at most, chain 7 holds
# ring_clk flops. No chain begins or ends on a synchronizer's first stage.
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![info exists members($chain)]} {
    continue
  }
  set expected [expr {$chain == 7 ? "ring_clk" : "clk"}]
  set others [lsearch -all -inline -not -exact $clocks($chain) $expected]
  if {[llength $others] > 0} {
    puts "FAIL chain $chain holds [llength $others] flops not on $expected"
    incr faults
  }
  if {$chain < 7} {
    lappend lengths [llength $members($chain)]
  }
  set first [lindex $members($chain) 0]
  set last  [lindex $members($chain) end]
  foreach end [list $first $last] {
    if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$end getName]]} {
      puts "FAIL chain $chain ends on the synchronizer stage [$end getName]"
      incr faults
    }
  }
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] > 1} {
  puts "FAIL chains 0 to 6 hold [lindex $lengths 0] to [lindex $lengths end] flops"
  incr faults
}

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

set listed {}
set handle [open $::env(TDA_SCAN_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend listed $line
  }
}
close $handle

set index 0
foreach entry $traced {
  set expected [lindex $listed $index]
  if {[join $entry " "] ne $expected} {
    puts "FAIL line [expr {$index + 1}] of the chain list: '$expected', the layout has '[join $entry " "]'"
    incr faults
    break
  }
  incr index
}
if {[llength $listed] != [llength $traced]} {
  puts "FAIL the chain list has [llength $listed] flops, the layout [llength $traced]"
  incr faults
}

# Spare flops whose scan input is still tied low stay out of the chains
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  set net [$scan_input getNet]
  if {[string match spare_* [$inst getName]] && $net ne "NULL" && [string match spare_*_low [$net getName]]} {
    incr spares
  } else {
    incr flops
  }
}
if {$spares > 0} {
  puts "Spare flops tied off, on no chain: $spares"
}
if {$flops != [llength $traced]} {
  puts "FAIL [expr {$flops - [llength $traced]}] of $flops scan flops are on no chain"
  incr faults
}

if {$faults > 0} {
  puts "Scan chains: $faults faults"
  exit 1
}
puts "Scan chains: [llength $traced] flops on 8 chains, as listed"
