# -----------------------------------------------------------------------------
# handoff_slack.tcl: port slack of the views against sign-off's
# -----------------------------------------------------------------------------

set tolerance 0.050
set views  $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set sdc    $::env(HANDOFF_VIEW_SDC)
set facts  $::env(HANDOFF_FACTS)
set kit    $::env(PDK_ROOT)/sky130A/libs.ref

# -----------------------------------------------------------------------------
# Sign-off's figures
# -----------------------------------------------------------------------------

# Sign-off lists each port with its direction and whether it is constant or a
# clock, and the worst path at every endpoint with its slack and startpoint
set signoff_ports {}
set endpoints {}
set handle [open $facts]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port {
      lassign $fields - name direction tied constant clock
      dict set signoff_ports $name [list $direction [expr {$constant || $clock}]]
    }
    slack {
      lassign $fields - side role port slack end start
      dict set endpoints $side $end [list $role $slack $start]
    }
  }
}
close $handle
if {[dict size $signoff_ports] == 0 || [dict size $endpoints] != 2} {
  error "$facts holds no ports or no slack of both kinds"
}

# -----------------------------------------------------------------------------
# Delivered views
# -----------------------------------------------------------------------------

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro $::env(HANDOFF_SRAMS) {
  read_liberty $kit/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_verilog $views/tda.v
link_design tda
read_spef $views/tda_$corner.spef
read_sdc $sdc
set ::sta_recovery_removal_checks_enabled 1

proc ns {seconds} {
  expr {$seconds * 1e9}
}

# Worst path to each endpoint that the -from or -to option reaches
proc slacks {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    if {[$end is_check] || [$end is_output_delay] || [$end is_path_delay]} {
      dict set found [get_full_name [$end pin]] [list [$end check_role] [ns [$end slack]]]
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set report [open $::env(HANDOFF_REPORT) w]
puts $report "Port slack of the delivered views against sign-off, $mode at $corner, tolerance [format %.0f [expr {$tolerance * 1000}]] ps"
puts $report "Views: tda.v, tda_$corner.spef, [file tail $sdc], the kit's Liberty. Sign-off: $facts"
puts $report ""
puts $report [format "%-20s %-6s %-12s %6s %11s %11s %9s %9s  %s" Port Side Check Paths "Sign-off ns" "Views ns" "Diff ps" "Worst ps" Verdict]

set compared 0
set faults 0
set worst 0.0
set worst_at ""
set untimed {}
set by_endpoint {}

proc row {port side check paths signoff views spread verdict} {
  global report
  puts $report [format "%-20s %-6s %-12s %6d %11.3f %11.3f %9.1f %9.1f  %s" $port $side $check $paths $signoff $views \
    [expr {($views - $signoff) * 1000}] [expr {$spread * 1000}] $verdict]
}

proc fault {port side text} {
  global report faults
  incr faults
  puts $report [format "%-20s %-6s %s  FAIL" $port $side $text]
}

# Every pair of endpoint figures is compared. A port's row gives the worst of
# each side and the largest difference of any pair.
proc judge {port side check pairs} {
  global report tolerance compared faults worst worst_at
  set signoff_worst 1e9
  set views_worst 1e9
  set spread 0.0
  set apart ""
  foreach pair $pairs {
    lassign $pair end signoff views
    set signoff_worst [expr {min($signoff_worst, $signoff)}]
    set views_worst [expr {min($views_worst, $views)}]
    if {abs($views - $signoff) > abs($spread)} {
      set spread [expr {$views - $signoff}]
      set apart [format "%.3f ns in sign-off and %.3f ns in the views at %s" $signoff $views $end]
    }
  }
  set verdict [expr {abs($spread) > $tolerance ? "FAIL" : "PASS"}]
  if {abs($spread) >= abs($worst)} {
    set worst $spread
    set worst_at "$port $side"
  }
  incr compared [llength $pairs]
  row $port $side $check [llength $pairs] $signoff_worst $views_worst $spread $verdict
  if {$verdict eq "FAIL"} {
    incr faults
    puts $report "    $apart"
  }
}

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}

set names [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
foreach name [lsort -dictionary [dict keys $signoff_ports]] {
  if {$name ni $names} {
    fault $name - "is a port in sign-off that the netlist does not have"
  }
}

foreach name $names {
  set port [get_ports $name]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clocks} {
    continue
  }
  if {![dict exists $signoff_ports $name]} {
    fault $name - "is missing from sign-off's ports"
    continue
  }
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]

    # Sign-off's own paths of the port: the endpoint is the output, or the
    # endpoint's worst path starts at the input
    set listed {}
    dict for {end figure} [dict get $endpoints $side] {
      lassign $figure role slack start
      if {$end eq $name || $start eq $name} {
        dict set listed $end [list $role $slack]
      }
    }
    if {$direction eq "input"} {
      set own [slacks $side -from $port]
    } else {
      set own [slacks $side -to $port]
    }

    if {[dict size $listed] == 0 && [dict size $own] == 0} {
      lappend untimed "$name $check"
      continue
    }
    if {[dict size $own] == 0} {
      fault $name $side "sign-off times [dict size $listed] paths of the port, the views none"
      continue
    }

    # Where no endpoint's worst path starts at the input, sign-off gives no
    # figure of the port's own, so the endpoints that it reaches are compared
    # with their worst paths from anywhere
    set pairs {}
    if {[dict size $listed] == 0} {
      if {$direction ne "input"} {
        fault $name $side "the views time the output, sign-off does not"
        continue
      }
      set missing {}
      dict for {end figure} $own {
        if {![dict exists $endpoints $side $end]} {
          lappend missing $end
          continue
        }
        lassign [dict get $endpoints $side $end] role slack start
        set worst_here [slacks $side -to [get_pins $end]]
        if {![dict exists $worst_here $end]} {
          lappend missing $end
          continue
        }
        lappend pairs [list $end $slack [lindex [dict get $worst_here $end] 1]]
      }
      if {[llength $missing]} {
        fault $name $side "endpoints without a figure in sign-off: [join $missing {, }]"
        continue
      }
      lappend by_endpoint "$name $check"
      judge $name $side "$check (ends)" $pairs
      continue
    }

    set missing {}
    set roles {}
    dict for {end figure} $listed {
      lassign $figure role slack
      if {![dict exists $own $end]} {
        lappend missing $end
        continue
      }
      lassign [dict get $own $end] views_role views
      if {$views_role ne $role} {
        lappend roles "$end ($role in sign-off, $views_role in the views)"
      }
      lappend pairs [list $end $slack $views]
    }
    if {[llength $missing]} {
      fault $name $side "paths timed in sign-off only, to [join $missing {, }]"
      continue
    }
    if {[llength $roles]} {
      fault $name $side "checks differ at [join $roles {, }]"
      continue
    }
    judge $name $side [lindex [dict values $listed] 0 0] $pairs
  }
}

puts $report ""
if {[llength $by_endpoint]} {
  puts $report "No endpoint's worst path in sign-off starts at these inputs, so their endpoints' worst slack is compared: [join $by_endpoint {, }]"
}
if {[llength $untimed]} {
  puts $report "Not timed on either side: [join $untimed {, }]"
}
puts $report [format "Compared %d path figures, worst difference %.1f ps (%s), %d faults" $compared [expr {$worst * 1000}] $worst_at $faults]
if {$compared == 0 || $faults > 0} {
  puts $report "Port slack check: FAIL"
  close $report
  puts "Port slack check $mode $corner: FAIL"
  exit 1
}
puts $report "Port slack check: PASS"
close $report
puts [format "Port slack check %s %s: PASS, worst difference %.1f ps" $mode $corner [expr {$worst * 1000}]]
