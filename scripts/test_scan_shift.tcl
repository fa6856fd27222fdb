#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# test_scan_shift.tcl: scan shift check against broken chains
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
if {[llength $argv] != 3} {
  puts "usage: test_scan_shift.tcl NETLIST CHAIN_LIST FOLDER"
  puts "0 passed, 1 failed"
  exit 2
}
lassign $argv netlist chain_list folder
foreach input [list $netlist $chain_list] {
  if {![file readable $input]} {
    puts "No file $input"
    puts "0 passed, 1 failed"
    exit 1
  }
}

set handle [open $netlist]
set intact [read $handle]
close $handle

set handle [open $chain_list]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position instance]} {
    set flop($chain,$position) $instance
    set length($chain) [expr {$position + 1}]
  }
}
close $handle

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

# The text of one instance, from its name to the end of its connections
proc instance_span {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  set end [string first ");" $text $start]
  list $start [expr {$end + 1}]
}

proc pin_net {text name pin} {
  lassign [instance_span $text $name] start end
  if {![regexp "\\.$pin\\((\\\\\\S+ |\[^)\]+)\\)" [string range $text $start $end] -> net]} {
    error "instance $name has no pin $pin"
  }
  return $net
}

proc reconnect {text name pin net} {
  lassign [instance_span $text $name] start end
  set body [string range $text $start $end]
  set count [regsub "\\.$pin\\((\\\\\\S+ |\[^)\]+)\\)" $body ".$pin\($net\)" changed]
  if {$count != 1} {
    error "instance $name has no pin $pin"
  }
  string replace $text $start $end $changed
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Each case breaks one chain in the middle and expects exactly that chain to
# fail: a scan input cut to 0, a flop bypassed so that its chain is one
# shorter, the ring_clk chain fed from a clk chain, and one of its flops
# clocked by a clk leaf
set middle3 [expr {$length(3) / 2}]
set middle5 [expr {$length(5) / 2}]
set middle7 [expr {$length(7) / 2}]
set cases [list \
  cut     3 [reconnect $intact $flop(3,$middle3) SCD "1'b0"] \
  bypass  5 [reconnect $intact $flop(5,$middle5) SCD [pin_net $intact $flop(5,[expr {$middle5 - 2}]) Q]] \
  joined  7 [reconnect $intact $flop(7,$middle7) SCD [pin_net $intact $flop(6,0) Q]] \
  clocked 7 [reconnect $intact $flop(7,$middle7) CLK [pin_net $intact $flop(6,0) CLK]] \
]
unset intact

set passed 0
set failed 0
foreach {name broken text} $cases {
  file mkdir $folder/$name
  set handle [open $folder/$name/netlist.v w]
  puts -nonewline $handle $text
  close $handle
  unset text

  set status [catch {exec tclsh $root/scripts/scan_shift.tcl $folder/$name/netlist.v $chain_list $folder/$name 2>@1} output]
  set failing {}
  foreach line [split $output "\n"] {
    if {[regexp {^ *(\d+)  \S+ .* FAIL } $line -> chain]} {
      lappend failing $chain
    }
  }
  set verdict [lsearch -inline -regexp [split $output "\n"] {^SCAN SHIFT (PASS|FAIL)}]
  if {$status != 0 && [string match "SCAN SHIFT FAIL*" $verdict] && $failing eq $broken} {
    puts "ok   $name: chain $broken broken, only chain $broken fails: $verdict"
    incr passed
  } else {
    puts "MISS $name: chain $broken broken, failing chains '[join $failing ,]', exit status $status: $verdict"
    puts $output
    incr failed
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
