#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# test_eco_room.tcl: ECO room check against a blocked site
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
if {[llength $argv] != 2} {
  puts "usage: test_eco_room.tcl DEF FOLDER"
  puts "0 passed, 1 failed"
  exit 2
}
lassign $argv def_file folder
if {![info exists ::env(TDA_LAYOUT_TOOL)] || $::env(TDA_LAYOUT_TOOL) eq ""} {
  puts "No layout tool: TDA_LAYOUT_TOOL is not set (the make include sets it)"
  puts "0 passed, 1 failed"
  exit 1
}
if {![file readable $def_file]} {
  puts "No file $def_file"
  puts "0 passed, 1 failed"
  exit 1
}
file mkdir $folder

proc eco_room {def} {
  global root
  set status [catch {exec env TDA_DEF=$def {*}$::env(TDA_LAYOUT_TOOL) $root/scripts/eco_room.tcl 2>@1} output]
  set verdicts [dict create]
  set centroid {}
  foreach line [split $output "\n"] {
    if {[regexp {^ECO ROOM   (\w+): (.*)$} $line -> site verdict]} {
      dict set verdicts $site $verdict
    }
    if {[regexp {^ECO ROOM (\w+): \d+ registers, centroid \(([-\d.]+), ([-\d.]+)\) um} $line -> site x y]} {
      dict set centroid $site [list $x $y]
    }
  }
  set final [lsearch -inline -regexp [split $output "\n"] {^ECO ROOM (PASS|FAIL)}]
  list $status $final $verdicts $centroid $output
}

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# The layout as it is gives the centroids and the verdicts that the other
# sites must keep
lassign [eco_room $def_file] status final intact centroid output
if {![dict exists $centroid eco1_lbp_norm] || [dict size $intact] != 3} {
  puts "MISS intact: the check gave no centroid or not three verdicts"
  puts $output
  puts "0 passed, 1 failed"
  exit 1
}
puts "ok   intact: $final"

# A hard placement blockage over the lbp_norm site, wider than the largest
# radius, leaves it no room
set handle [open $def_file]
set text [read $handle]
close $handle
regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu
lassign [dict get $centroid eco1_lbp_norm] x y
set half 110.0
set rectangle [format "    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" \
  [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
  [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
if {[regexp -line -indices {^BLOCKAGES (\d+) ;$} $text span]} {
  regexp -line {^BLOCKAGES (\d+) ;$} $text -> count
  set text [string replace $text {*}$span "BLOCKAGES [expr {$count + 1}] ;\n$rectangle"]
} else {
  set at [string first "\nSPECIALNETS " $text]
  set text [string replace $text $at $at "\nBLOCKAGES 1 ;\n$rectangle\nEND BLOCKAGES\n"]
}
set handle [open $folder/blocked.def w]
puts -nonewline $handle $text
close $handle
unset text

lassign [eco_room $folder/blocked.def] status final blocked centroid output
set passed 1
set expected [dict create eco1_lbp_norm "no room for 150 cells within 100 um"]
foreach site {eco2_front_queue eco2_rear_queue} {
  dict set expected $site [dict get $intact $site]
}
foreach site [dict keys $expected] {
  if {![dict exists $blocked $site] || [dict get $blocked $site] ne [dict get $expected $site]} {
    set passed 0
  }
}
file delete $folder/blocked.def
if {$status != 0 && [string match "ECO ROOM FAIL*" $final] && $passed} {
  puts "ok   blocked: eco1_lbp_norm [dict get $blocked eco1_lbp_norm], the queues unchanged: $final"
  puts "2 passed, 0 failed"
  exit 0
}
puts "MISS blocked: exit status $status, $final"
puts $output
puts "1 passed, 1 failed"
exit 1
