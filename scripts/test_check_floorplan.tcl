#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# test_check_floorplan.tcl: floorplan check against broken copies of a layout
# -----------------------------------------------------------------------------

set root   [file normalize [file dirname [info script]]/..]
set placed [expr {[info exists ::env(TDA_DEF)] ? $::env(TDA_DEF) : "$root/build/tda/flow/placed.def"}]
if {![info exists ::env(TDA_LAYOUT_TOOL)] || $::env(TDA_LAYOUT_TOOL) eq ""} {
  puts "No layout tool: TDA_LAYOUT_TOOL is not set (the make include sets it)"
  puts "0 passed, 1 failed"
  exit 1
}
if {![file exists $placed]} {
  puts "No placed layout at $placed"
  puts "0 passed, 1 failed"
  exit 1
}

set handle [open $placed]
set intact [read $handle]
close $handle

set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] check_floorplan_[pid]]
file mkdir $work

# Runs the check on one layout; the case passes when the exit status and the
# named verdict line are as expected
set passed 0
set failed 0
proc run_case {name text should_fail verdict} {
  global root work passed failed
  set def $work/$name.def
  set handle [open $def w]
  puts -nonewline $handle $text
  close $handle
  set status [catch {exec env TDA_DEF=$def {*}$::env(TDA_LAYOUT_TOOL) $root/scripts/check_floorplan.tcl 2>@1} output]
  set found [regexp -line "^$verdict.*$" $output line]
  if {$status == $should_fail && $found} {
    puts "ok   $name: $line"
    incr passed
  } else {
    puts "MISS $name: exit [expr {$status ? "non-zero" : "zero"}], '$verdict' [expr {$found ? "seen" : "not seen"}]"
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|NOTE)}] "\n"]
    incr failed
  }
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

run_case intact $intact 0 "PASS orientation"

# A bank turned by 90 degrees
if {![regexp -line {^(\s*- \S*front_bank_lbp\S* \S+ \+ \w+ \( -?\d+ -?\d+ \) )(\w+)( ;)$} $intact line head orient tail]} {
  error "No front_bank_lbp component in $placed"
}
set rotated [string map [list $line "${head}E${tail}"] $intact]
run_case rotated_macro $rotated 1 "FAIL orientation"

# The first two front pixel pins swapped
set pattern {(- front_pix_(valid|sol) \+ NET \S+ \+ DIRECTION INPUT \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ FIXED )(\( -?\d+ -?\d+ \))}
set places [regexp -all -inline $pattern $intact]
if {[llength $places] != 8} {
  error "Pins front_pix_valid and front_pix_sol not found in $placed"
}
set first  [lindex $places 0]
set second [lindex $places 4]
set swapped [string map [list $first "[lindex $places 1][lindex $places 7]" \
                              $second "[lindex $places 5][lindex $places 3]"] $intact]
run_case swapped_pins $swapped 1 "FAIL pins"

# A cell moved into the notch
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $intact -> die_x die_y
if {![regexp -line {^(\s*- \S+ sky130_fd_sc_hd__nand2_1 \+ PLACED )\( -?\d+ -?\d+ \)( \w+ ;)$} $intact line head tail]} {
  error "No placed nand2_1 in $placed"
}
set moved [string map [list $line "${head}( [expr {$die_x - 100000}] [expr {$die_y - 100000}] )${tail}"] $intact]
run_case cell_in_notch $moved 1 "FAIL notch"

file delete -force $work
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
