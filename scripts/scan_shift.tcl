#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# scan_shift.tcl: shift simulation of every scan chain of a netlist
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
if {[llength $argv] != 3} {
  puts "usage: scan_shift.tcl NETLIST CHAIN_LIST FOLDER"
  puts "SCAN SHIFT FAIL"
  exit 2
}
lassign $argv netlist chain_list folder
set start [clock seconds]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

foreach variable {TDA_SIM_GATES PDK_ROOT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach input [list $netlist $chain_list] {
  if {![file readable $input]} {
    fail "no file $input"
  }
}

# -----------------------------------------------------------------------------
# Chain list
# -----------------------------------------------------------------------------

set handle [open $chain_list]
set lines [split [read $handle] "\n"]
close $handle

set chains 8
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) 0
  set last($chain) ""
}
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position instance] || $chain >= $chains} {
    fail "line $number of $chain_list not understood: '$line'"
  }
  if {$position != $length($chain)} {
    fail "line $number of $chain_list: position $position of chain $chain follows $length($chain) flops"
  }
  incr length($chain)
  set last($chain) $instance
  lappend listed $instance
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$length($chain) == 0} {
    fail "chain $chain is not in $chain_list"
  }
}

# Every listed flop must be an instance of this netlist, so that a chain list
# of another run is caught before the lengths are trusted
set handle [open $netlist]
set text [read $handle]
close $handle
set instances [dict create]
foreach {match name} [regexp -all -inline -line {^\s*sky130_fd_sc_hd__\w+\s+\\?(\S+)\s+\(} $text] {
  dict set instances $name 1
}
unset text
set missing 0
foreach instance $listed {
  if {![dict exists $instances $instance]} {
    if {$missing < 5} {
      puts "SCAN SHIFT not in the netlist: $instance"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing flops of $chain_list are not instances of $netlist"
}

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

file mkdir $folder
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
set sources [list $kit/primitives.v $kit/sky130_fd_sc_hd.v \
  $root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
  $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  [file normalize $netlist] $root/scripts/scan_shift.sv]
set handle [open $folder/sources.f w]
puts $handle [join $sources "\n"]
close $handle

set plusargs {+sram_port_check=0}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend plusargs +length$chain=$length($chain)
}
set command [string map [list @SOURCES@ $folder/sources.f @TOP@ scan_shift] $::env(TDA_SIM_GATES)]
set handle [open $folder/command.txt w]
puts $handle "$command $plusargs"
close $handle

set status [catch {exec {*}$command {*}$plusargs > $folder/sim.log 2>@1} message]
set handle [open $folder/sim.log]
set log [split [read $handle] "\n"]
close $handle

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# A row for each chain and the testbench's own verdict must be there, and the
# simulator must end cleanly; anything less is a failure
set rows 0
set failed 0
foreach line $log {
  if {[regexp {^SCAN SHIFT +(\d+) +(\S+) +(\d+) +(\d+) +(\d+) +(\d+) +(-?\d+) +(PASS|FAIL)$} $line \
        -> chain clock simulated compared mismatches unknown first result]} {
    if {$simulated != $length($chain)} {
      fail "chain $chain simulated with $simulated flops, listed with $length($chain)"
    }
    lappend table [list $chain $clock $simulated $compared $mismatches $unknown $first $result]
    if {$result ne "PASS"} {
      incr failed
    }
    incr rows
  }
}
set bench_verdict [lsearch -inline -regexp $log {^SCAN SHIFT (PASS|FAIL)}]
set pattern_line  [lsearch -inline -regexp $log {^SCAN SHIFT pattern}]

puts "Scan shift of $netlist"
puts "Chains from $chain_list"
if {$pattern_line ne ""} {
  puts [string range $pattern_line 11 end]
}
puts [format "%5s  %-8s  %6s  %8s  %10s  %7s  %9s  %-6s  %s" \
  chain clock length compared mismatches unknown "first bad" result "last flop"]
if {$rows > 0} {
  foreach row $table {
    lassign $row chain clock simulated compared mismatches unknown first result
    puts [format "%5d  %-8s  %6d  %8d  %10d  %7d  %9s  %-6s  %s" $chain $clock $simulated $compared \
      $mismatches $unknown [expr {$first < 0 ? "-" : $first}] $result $last($chain)]
  }
}
puts "Run time [expr {[clock seconds] - $start}] s, log $folder/sim.log"

if {$rows != $chains || $bench_verdict eq ""} {
  puts [join [lrange $log end-20 end] "\n"]
  fail "the simulation gave $rows of $chains chain rows and [expr {$bench_verdict eq "" ? "no" : "a"}] verdict (exit status $status)"
}
if {$failed > 0} {
  fail "$failed of $chains chains do not shift"
}
if {$status != 0 || ![string match "SCAN SHIFT PASS*" $bench_verdict]} {
  fail "the simulator ended with '$message'"
}
puts "SCAN SHIFT PASS: $chains chains, [expr {[llength $listed]}] flops"
