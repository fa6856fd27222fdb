#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# xcheck.tcl: four-state reset simulation of the RTL and netlists
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set usage "usage: xcheck.tcl FOLDER \[--chains CHAIN_LIST\] rtl|rtl:ROOT|NAME:NETLIST ..."
set start [clock seconds]

# Cycles after the release: the watched outputs must be known from the
# fourth (two edges in the reset synchronizer, one in the output register
# and one spare), and the run goes on past the 512-cycle bank clear
set check_from 4
set cycles     1000

proc fail {message} {
  puts "XCHECK FAIL: $message"
  exit 1
}

set folder [lindex $argv 0]
set runs {}
set chain_list ""
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--chains"} {
    incr index
    set chain_list [lindex $argv $index]
  } else {
    lappend runs $word
  }
}
if {$folder eq "" || [llength $runs] == 0} {
  puts $usage
  fail "no run given"
}
foreach variable {TDA_SIM_RTL TDA_SIM_GATES PDK_ROOT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

proc rtl_sources {source_root} {
  global root
  set handle [open $root/design.json]
  set design [read $handle]
  close $handle
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> names]} {
    fail "design.json lists no files"
  }
  set sources {}
  foreach name [regexp -all -inline {"[^"]+"} $names] {
    set path $source_root/[string trim $name {"}]
    if {![file readable $path]} {
      fail "no file $path"
    }
    lappend sources $path
  }
  foreach model [lsort [glob $root/tb/models/*.v]] {
    lappend sources $model
  }
  return $sources
}

proc gate_sources {netlist} {
  global root
  if {![file readable $netlist]} {
    fail "no file $netlist"
  }
  set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  list $kit/primitives.v $kit/sky130_fd_sc_hd.v \
    $root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
    $root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v [file normalize $netlist]
}

# Last flop of each chain, to name the source of an unknown scan output
set chain_end {}
if {$chain_list ne ""} {
  if {![file readable $chain_list]} {
    fail "no file $chain_list"
  }
  set handle [open $chain_list]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain instance]} {
      dict set chain_end $chain $instance
    }
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

set failures 0
set summary {}
foreach run $runs {
  if {$run eq "rtl"} {
    set name rtl
    set sources [rtl_sources $root]
    set template $::env(TDA_SIM_RTL)
  } elseif {[regexp {^rtl:(.+)$} $run -> source_root]} {
    set name rtl
    set sources [rtl_sources [file normalize $source_root]]
    set template $::env(TDA_SIM_RTL)
  } elseif {[regexp {^(\w+):(.+)$} $run -> name netlist]} {
    set sources [gate_sources $netlist]
    set template $::env(TDA_SIM_GATES)
  } else {
    puts $usage
    fail "run '$run' not understood"
  }
  lappend sources $root/scripts/xcheck.sv

  set work $folder/$name
  file mkdir $work
  set handle [open $work/sources.f w]
  puts $handle [join $sources "\n"]
  close $handle
  set command [string map [list @SOURCES@ $work/sources.f @TOP@ xcheck] $template]
  set plusargs [list +check_from=$check_from +cycles=$cycles]
  set handle [open $work/command.txt w]
  puts $handle "$command $plusargs"
  close $handle

  set began [clock seconds]
  set status [catch {exec {*}$command {*}$plusargs > $work/sim.log 2>@1} message]
  set seconds [expr {[clock seconds] - $began}]
  set handle [open $work/sim.log]
  set log [split [read $handle] "\n"]
  close $handle

  # ---------------------------------------------------------------------------
  # Verdict of one run
  # ---------------------------------------------------------------------------

  set rows {}
  set unknown {}
  foreach line $log {
    if {[regexp {^XCHECK +(\S+) +(never|-?\d+) +(-?\d+) +(\d+) +(PASS|FAIL)$} $line -> output last first count result]} {
      lappend rows [list $output $last $first $count $result]
      if {$result ne "PASS"} {
        lappend unknown $output
      }
    }
  }
  set errors [llength [lsearch -all -regexp $log {^ERROR}]]
  set verdict [lsearch -inline -regexp $log {^XCHECK (PASS|FAIL)}]
  set rise [lsearch -inline -regexp $log {^XCHECK evt_ready rises}]

  puts "$name: $run"
  puts [format "  %-16s  %12s  %13s  %15s  %-6s  %s" output "last unknown" "unknown from" "unknown samples" \
    result source]
  foreach row $rows {
    lassign $row output last first count result
    set source ""
    if {$result ne "PASS" && [regexp {^scan_out\[(\d+)\]$} $output -> chain] && [dict exists $chain_end $chain]} {
      set source "chain $chain ends on [dict get $chain_end $chain]"
    }
    puts [format "  %-16s  %12s  %13s  %15d  %-6s  %s" $output $last [expr {$first < 0 ? "-" : $first}] $count \
      $result $source]
  }
  if {$rise ne ""} {
    puts "  [string range $rise 7 end]"
  }

  if {[llength $rows] != 15 || $verdict eq ""} {
    puts [join [lrange $log end-20 end] "\n"]
    set outcome "FAIL, the simulation gave [llength $rows] of 15 rows (exit status $status)"
  } elseif {[llength $unknown] > 0} {
    set outcome "FAIL, unknown from cycle $check_from on: [join $unknown {, }]"
  } elseif {$status != 0 || $errors > 0} {
    puts [join [lsearch -all -inline -regexp $log {^ERROR}] "\n"]
    set outcome "FAIL, $errors errors, simulator exit status $status"
  } else {
    set outcome "PASS"
  }
  if {$outcome ne "PASS"} {
    incr failures
  }
  puts "  $name: $outcome, $seconds s"
  lappend summary "$name [string trim [lindex $outcome 0] ,]"
}

puts "Run time [expr {[clock seconds] - $start}] s, logs in $folder"
if {$failures > 0} {
  fail "$failures of [llength $runs] runs ([join $summary {, }])"
}
puts "XCHECK PASS: [join $summary {, }], outputs known from cycle $check_from after the release"
