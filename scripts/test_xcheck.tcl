#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# test_xcheck.tcl: reset simulation check against an RTL without one reset
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
if {[llength $argv] != 1} {
  puts "usage: test_xcheck.tcl FOLDER"
  puts "0 passed, 1 failed"
  exit 2
}
set folder [file normalize [lindex $argv 0]]

# Copies the RTL that design.json lists into a folder of its own
proc copy_rtl {target} {
  global root
  set handle [open $root/design.json]
  set design [read $handle]
  close $handle
  regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> names
  file delete -force $target
  foreach name [regexp -all -inline {"[^"]+"} $names] {
    set name [string trim $name {"}]
    file mkdir [file dirname $target/$name]
    file copy $root/$name $target/$name
  }
}

# Removes exactly one line, given whole, from a copied file
proc remove_line {file line} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found [lsearch -all -exact $lines $line]
  if {[llength $found] != 1} {
    error "'$line' stands [llength $found] times in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join [lreplace $lines $found $found] "\n"]
  close $handle
}

set passed 0
set failed 0
proc run_case {name should_fail unknown} {
  global root folder passed failed
  set status [catch {exec tclsh $root/scripts/xcheck.tcl $folder/$name/run rtl:$folder/$name/rtl 2>@1} output]
  set verdict [lsearch -inline -regexp [split $output "\n"] {^XCHECK (PASS|FAIL)}]
  set failing {}
  foreach line [split $output "\n"] {
    if {[regexp {^  (\S+) .* FAIL } $line -> signal]} {
      lappend failing $signal
    }
  }
  if {$status == $should_fail && $failing eq $unknown} {
    puts "ok   $name: [expr {$unknown eq "" ? "no output" : [join $unknown {, }]}] unknown: $verdict"
    incr passed
  } else {
    puts "MISS $name: exit status $status, unknown '[join $failing {, }]', expected '[join $unknown {, }]': $verdict"
    puts $output
    incr failed
  }
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# The copy as it is must pass, so that a failure below comes from the edit
copy_rtl $folder/intact/rtl
run_case intact 0 {}

# The queues' held count loses its reset. It counts from its own value, so
# it stays unknown, and evt_ready follows it in both views.
copy_rtl $folder/held/rtl
remove_line $folder/held/rtl/rtl/tda_event_queue.sv "      held       <= '0;"
run_case held 1 {front_evt_ready rear_evt_ready}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
