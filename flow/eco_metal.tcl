# -----------------------------------------------------------------------------
# eco_metal.tcl: metal-only ECO on spare cells of a routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_patch.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

set started [clock seconds]
set root    $::env(FLOW_ROOT)
set out     $::env(ECO_OUT)
set reports $out/reports
set prefix  $::env(ECO_PREFIX)
file mkdir $reports
set summary [open $reports/eco.rpt w]
set failures {}
proc note {text} {
  puts $::summary $text
  flush $::summary
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  note "FAIL: $text"
}

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {
  ss_100C_1v60 {sky130_fd_sc_hd__ss_100C_1v60.lib max}
  tt_025C_1v80 {sky130_fd_sc_hd__tt_025C_1v80.lib nom}
  ff_n40C_1v95 {sky130_fd_sc_hd__ff_n40C_1v95.lib min}
}
define_corners {*}[dict keys $corners]
dict for {corner setting} $corners {
  read_liberty -corner $corner $kit/[lindex $setting 0]
  foreach lib [glob $::env(ECO_LIB_DIR)/sky130_sram_*.lib] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_START)
source $::env(FLOW_PARASITICS)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
  expr {double($value) / $::dbu}
}
note "ECO $prefix on $::env(ECO_START)"
note "Change table $::env(ECO_TABLE)"
note "Metal-only: spare cells are rewired, and no cell is added, removed, resized or moved"
note "New flops are spare flops joined to a clock leaf, a reset net and a scan chain of their registers' domain."

set start_cells [eco::cell_snapshot $block]
set start_fills [llength [$block getFills]]
note "Cells at the start: [dict size $start_cells], metal fill shapes: $start_fills"

# -----------------------------------------------------------------------------
# Table and spare binding
# -----------------------------------------------------------------------------

expr {srand(1)}
eco::read_functions $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
eco::index_database $block
set eco::free [eco::free_spares $block]
set free_count 0
dict for {type cells} $eco::free {
  incr free_count [llength $cells]
}
note "Free spares at the start: $free_count"

source $::env(ECO_TABLE)

note "Database nets of the table"
foreach name [lsort [array names eco::nets]] {
  note [format "  %-18s %s" $name [lmap net $eco::nets($name) {$net getName}]]
}

# New flops take the nearest leaf of their registers' clock port whose path
# has no gate, so only spare flops within the branch limit of such a leaf
# are offered
set clock_ports {}
foreach item $eco::items {
  if {[dict get $item kind] eq "flop" && [dict get $item port] ni $clock_ports} {
    lappend clock_ports [dict get $item port]
  }
}
set free_leaves [dict create]
set near_leaf [dict create]
foreach clock_port $clock_ports {
  dict set free_leaves $clock_port [eco::free_clock_leaves $block $clock_port]
  set branch_limit [expr {[eco::branch_limit $clock_port] * $dbu}]
  set near {}
  foreach flop [dict get $eco::free sdfrtp_1] {
    if {[lindex [eco::nearest_leaf [dict get $free_leaves $clock_port] $flop] 0] <= $branch_limit} {
      lappend near $flop
    }
  }
  dict set near_leaf $clock_port $near
  note "Leaves of $clock_port without a clock gate on their path: [llength [dict get $free_leaves $clock_port]]"
  note "Spare flops within [eco::branch_limit $clock_port] um of one: [llength $near] of [llength [dict get $eco::free sdfrtp_1]]"
}

eco::bind_spares $near_leaf

set flop_leaf [dict create]
foreach item $eco::items {
  if {[dict get $item kind] ne "flop"} {
    continue
  }
  set flop $eco::spare_of([dict get $item name])
  set clock_port [dict get $item port]
  lassign [eco::nearest_leaf [dict get $free_leaves $clock_port] $flop] branch leaf
  if {$branch > [eco::branch_limit $clock_port] * $dbu} {
    utl::error FLW 999 "[$flop getName] lies [microns $branch] um from the nearest free $clock_port leaf, over [eco::branch_limit $clock_port] um"
  }
  dict set flop_leaf [dict get $item name] [list $leaf $branch]
}
set joined_leaves [lsort -unique [lmap {name entry} $flop_leaf {[lindex $entry 0] getName}]]

# -----------------------------------------------------------------------------
# Timing before the edit
# -----------------------------------------------------------------------------

proc extract_corners {folder} {
  dict for {corner setting} $::corners {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[lindex $setting 1].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$corner.spef
    read_spef -corner $corner $folder/$corner.spef
  }
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC_DIR)/tda_$mode.sdc
}

proc slack {corner delay {pins {}} {option -to}} {
  if {$pins eq ""} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $delay -corner $corner $option $pins -group_path_count 1 -sort_by_slack]
  }
  set path [lindex $paths 0]
  if {$path eq ""} {
    return "-"
  }
  format %.3f [get_property $path slack]
}

# Both modes at every corner, with the worst paths at ss and ff written out
proc timing_table {label} {
  note "Timing $label"
  note [format "  %-6s %-14s %10s %10s %12s" Mode Corner "Setup ns" "Hold ns" "Setup TNS"]
  foreach mode {func shift} {
    read_mode $mode
    report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 5 -fields {slew cap fanout} -digits 3 \
      > $::reports/${mode}_setup_$label.rpt
    report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -digits 3 > $::reports/${mode}_hold_$label.rpt
    set tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
    foreach corner [dict keys $::corners] {
      note [format "  %-6s %-14s %10s %10s %12s" $mode $corner [slack $corner max] [slack $corner min] \
        [expr {$corner eq "ss_100C_1v60" ? $tns : ""}]]
    }
  }
}

# Hold at ff of the registers that a joined leaf already clocked, since the
# new branch loads the leaf and moves their clock
proc leaf_sink_pins {} {
  set pins {}
  foreach name $::joined_leaves {
    foreach iterm [[$::block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]]} {
        continue
      }
      foreach pin {D SCD SCE} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend pins [get_pins [list [$inst getName]/$pin]]
        }
      }
    }
  }
  return $pins
}
proc leaf_hold {label} {
  set pins [leaf_sink_pins]
  foreach mode {func shift} {
    read_mode $mode
    note [format "  %-6s %-8s hold at ff of the %d inputs of the joined leaves' registers: %s ns" \
      $mode $label [llength $pins] [slack ff_n40C_1v95 min $pins]]
  }
}

# Both sides are extracted in this run with the same rules, so that the
# figures before and after compare like with like
file mkdir $reports/start
extract_corners $reports/start
note "Parasitics before: extracted in this run"
timing_table before
note "Joined clock leaves: $joined_leaves"
leaf_hold before

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------

source $root/flow/route_layers.tcl
global_route -start_incremental

set eco::touched {}
set eco::long_net     [expr {$::env(ECO_LONG_NET) * $dbu}]
set eco::buffer_reach [expr {$::env(ECO_BUFFER_REACH) * $dbu}]
eco::read_chains $::env(ECO_CHAINS)
lassign [eco::release_cells $block] orphans removed_nets
if {$eco::released ne ""} {
  note "Released spares of the start: [lmap inst $eco::released {$inst getName}]"
  note "  nets removed with them: [llength $removed_nets]; loads left for the table to drive: [lmap iterm $orphans {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]"
}
eco::make_outputs $block $prefix
eco::wire_inputs

# Reset of the nearest register named like the table asks, scan enable of
# the nearest register on the joined leaf
proc nearest_register_pin {pattern pin near {only {}}} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $pattern $name] || [string match spare_* $name] || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $only ne "" && [[$inst findITerm CLK] getNet] ne $only} {
      continue
    }
    set d [eco::distance [eco::location $inst] $near]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 989 "No register $pattern has a net on $pin"
  }
  lrange $best 1 2
}

# A flop far from the named registers takes the nearest reset net of the
# same source and polarity, so that no reset net is drawn across the die
proc nearest_reset {source near} {
  set best ""
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set d [eco::distance [eco::location $inst] $near]
    if {$best ne "" && $d >= [lindex $best 0]} {
      continue
    }
    if {[eco::reset_source $net] eq $source} {
      set best [list $d $net $inst]
    }
  }
  lrange $best 1 2
}

# A chain serves the clock port of its first flop, and a new flop joins only
# the chains of its own port
set port_chains [dict create]
foreach chain [lsort -integer [array names eco::chains]] {
  set first [$block findInst [eco::db_name [lindex $eco::chains($chain) 0]]]
  lassign [eco::clock_path [[$first findITerm CLK] getNet]] cells gating root
  dict lappend port_chains $root $chain
}
note "Chain lengths before: [lmap chain [lsort -integer [array names eco::chains]] {llength $eco::chains($chain)}]"
foreach entry [eco::move_heads $block] {
  lassign $entry register from chain hop
  note [format "Head of chain %d moved to the head of chain %d: %s, %.1f um from the old head" $from $chain $register [microns $hop]]
}
set new_flops {}
set chain_of [dict create]
foreach clock_port $clock_ports {
  if {![dict exists $port_chains $clock_port]} {
    utl::error FLW 968 "No scan chain is clocked from $clock_port"
  }
  set port_flops {}
  foreach item $eco::items {
    if {[dict get $item kind] eq "flop" && [dict get $item port] eq $clock_port} {
      lappend port_flops $eco::spare_of([dict get $item name])
    }
  }
  lappend new_flops {*}$port_flops
  set chain_of [dict merge $chain_of [eco::assign_chains $block $port_flops [dict get $port_chains $clock_port]]]
}

set successors {}
set scan_inputs {}
foreach item $eco::items {
  if {[dict get $item kind] ne "flop"} {
    continue
  }
  set name [dict get $item name]
  set flop $eco::spare_of($name)
  set clock_port [dict get $item port]
  set near [eco::location $flop]
  lassign [dict get $flop_leaf $name] leaf branch
  eco::rewire [$flop findITerm CLK] $leaf
  lassign [nearest_register_pin [dict get $item reset_like] RESET_B $near] reset reset_from
  lassign [nearest_reset [eco::reset_source $reset] $near] reset reset_from
  eco::rewire [$flop findITerm RESET_B] $reset
  lassign [nearest_register_pin * SCE $near $leaf] enable enable_from
  eco::rewire [$flop findITerm SCE] $enable
  set chain [dict get $chain_of $flop]
  lassign [eco::join_chain $block $flop $chain] position hops from successor
  lappend successors $successor
  lappend scan_inputs [$flop findITerm SCD]
  set path [eco::require_free_clock $flop $clock_port]
  note "Register [dict get $item register] on [$flop getName]"
  note "  clock   [$leaf getName], branch [format %.1f [microns $branch]] um, path to $clock_port: [llength $path] cells, no gate"
  note "  reset   [$reset getName], as [$reset_from getName]"
  note "  enable  [$enable getName], as [$enable_from getName]"
  note "  chain   $chain at position $position after $from, hops of [format %.1f $hops] um in all"
}
if {$eco::by_link} {
  dict for {clock_port chains} $port_chains {
    foreach move [eco::transfer_flops $block $chains] {
      lassign $move name scan_input successor old_successor from to cost hop
      note [format "Moved %s from chain %d to chain %d, %.1f um of scan wire added, longest new hop %.1f um" \
        $name $from $to $cost $hop]
      lappend scan_inputs $scan_input
      lappend successors $successor $old_successor
    }
  }
}
note "Chain lengths after: [lmap chain [lsort -integer [array names eco::chains]] {llength $eco::chains($chain)}]"
dict for {clock_port chains} $port_chains {
  set lengths [lmap chain $chains {llength $eco::chains($chain)}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains $chains differ by more than one flop: $lengths"
  }
}
foreach fault [eco::chain_end_faults] {
  fail $fault
}

# Loads that the table moves onto new nets, such as the readers of a
# register that a new stage now follows
set moved [eco::move_loads]
foreach entry $moved {
  lassign $entry source target iterm
  note "Moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $source to $target"
}

# Each load that a released cell drove is driven again
foreach iterm [eco::undriven $orphans] {
  fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName], a load of a released spare, has no driver"
}

# Pins held high, spread over the tie cells of the nearest clusters
if {$eco::held ne ""} {
  set tie_of [eco::tie_high $block $prefix [expr {$::env(ECO_TIE_REACH) * $dbu}] $::env(ECO_TIE_FANOUT)]
  set tie_pins [dict create]
  dict for {iterm tie} $tie_of {
    dict lappend tie_pins [$tie getName] $iterm
  }
  note "Pins held high: [dict size $tie_of], on the HI outputs of [dict size $tie_pins] spare ties"
  foreach tie [lsort [dict keys $tie_pins]] {
    set far 0
    foreach iterm [dict get $tie_pins $tie] {
      set far [expr {max($far, [eco::distance [eco::iterm_location $iterm] [eco::location [$block findInst $tie]]])}]
    }
    note [format "  %-14s %4d pins, farthest %.0f um" $tie [llength [dict get $tie_pins $tie]] [microns $far]]
  }
}

# Loads that a new or newly loaded net reaches beyond the limit are driven
# by a spare buffer within reach of the driver, and the nearer loads stay on
# the net. A spare buffer's own net is allowed the longer span, and its far
# loads take a second buffer on the way. Delay cells are kept for hold,
# since their output is no stronger than the gates'.
set long_net [expr {$::env(ECO_LONG_NET) * $dbu}]
set reach    [expr {$::env(ECO_BUFFER_REACH) * $dbu}]
set span     [expr {$::env(ECO_BUFFER_SPAN) * $dbu}]
proc far_loads {net loads} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set strong [expr {[eco::cell_type [$driver getInst]] eq "buf_8"}]
  set limit [expr {$strong ? $::span : $::long_net}]
  set near [eco::iterm_location $driver]
  set far {}
  set length 0
  foreach iterm $loads {
    set d [eco::distance [eco::iterm_location $iterm] $near]
    if {$d > $limit} {
      lappend far $iterm
      set length [expr {max($length, $d)}]
    }
  }
  if {$far eq ""} {
    return {}
  }
  list $length $net $far $strong
}

set long_nets {}
set database_loads [dict create]
foreach item $eco::items {
  if {[dict get $item kind] eq "drive"} {
    continue
  }
  set net $eco::output_net([dict get $item name])
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set entry [far_loads $net $loads]
  if {$entry ne ""} {
    lappend long_nets $entry
  }
  set spare $eco::spare_of([dict get $item name])
  foreach {pin source} [dict get $item pins] {
    if {[info exists eco::nets($source)]} {
      set iterm [$spare findITerm $pin]
      dict lappend database_loads [[$iterm getNet] getName] $iterm
    }
  }
}

# Table pins on database nets, whose existing loads stay where they are
dict for {name loads} $database_loads {
  set entry [far_loads [$block findNet $name] $loads]
  if {$entry ne ""} {
    lappend long_nets $entry
  }
}
foreach iterm $scan_inputs {
  set entry [far_loads [$iterm getNet] [list $iterm]]
  if {$entry ne ""} {
    lappend long_nets $entry
  }
}
proc farther {near a b} {
  expr {[eco::distance [eco::iterm_location $b] $near] - [eco::distance [eco::iterm_location $a] $near]}
}

# Second buffer for a spare buffer's far loads: the free one with the
# shortest way from the driver to the farthest load, both legs in the span
proc take_relay {near target} {
  set best ""
  foreach inst [dict get $eco::free buf_8] {
    set first [eco::distance [eco::location $inst] $near]
    set second [eco::distance [eco::location $inst] $target]
    if {$first <= $::span && $second <= $::span && ($best eq "" || $first + $second < [lindex $best 0])} {
      set best [list [expr {$first + $second}] $inst]
    }
  }
  if {$best eq ""} {
    return NULL
  }
  eco::take_spare buf_8 [eco::location [lindex $best 1]] [list [lindex $best 1]]
}

# Weak drivers take their buffers first, longest net first, since only a
# buffer within reach serves them, while a spare buffer's far loads may take
# any on the way
set long_nets [concat [lsort -integer -decreasing -index 0 [lsearch -all -inline -index 3 $long_nets 0]] \
                      [lsort -integer -decreasing -index 0 [lsearch -all -inline -index 3 $long_nets 1]]]
foreach entry $long_nets {
  lassign $entry length net far strong
  set near [eco::iterm_location [$net getFirstOutput]]
  if {$strong} {
    set target [eco::iterm_location [lindex [lsort -command [list farther $near] $far] 0]]
    set spare [take_relay $near $target]
  } else {
    set spare [eco::take_spare buf_8 $near {} $reach]
  }
  if {$spare eq "NULL"} {
    note [format "Net %s reaches %.0f um, and no spare buffer lies within %s um of its driver" \
      [$net getName] [microns $length] [expr {$strong ? $::env(ECO_BUFFER_SPAN) : $::env(ECO_BUFFER_REACH)}]]
    continue
  }
  set label [string map {\\ "" [ _ ] _} [$net getName]]
  if {![string match ${prefix}_* $label]} {
    set label ${prefix}_$label
  }
  eco::insert_spare $block $spare $net $far ${label}_far
  note [format "Net %s reaches %.0f um: %d loads driven on by %s %s, %.0f um from the driver" [$net getName] \
    [microns $length] [llength $far] [eco::cell_type $spare] [$spare getName] [microns [eco::distance [eco::location $spare] $near]]]
}

# -----------------------------------------------------------------------------
# Hold and slew of the edit
# -----------------------------------------------------------------------------

# Judged on placement estimates before routing. Hold misses at ff get a
# spare delay cell ahead of the pin, in both modes.
set hold_margin $::env(ECO_HOLD_MARGIN)
proc check_pins {} {
  set pins {}
  foreach flop $::new_flops {
    foreach pin {D SCD} {
      lappend pins [$flop findITerm $pin]
    }
  }
  foreach successor $::successors {
    lappend pins $successor
  }
  foreach item $eco::items {
    if {[dict get $item kind] eq "drive"} {
      lappend pins [[eco::register_inst [dict get $item register]] findITerm [dict get $item pin]]
    }
  }
  return $pins
}
proc sta_pin {iterm} {
  get_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Moved loads are mostly gate inputs, so their paths are timed through them
proc moved_misses {limit} {
  set misses {}
  foreach entry $::moved {
    set iterm [lindex $entry 2]
    set value [slack ff_n40C_1v95 min [sta_pin $iterm] -through]
    if {$value ne "-" && $value < $limit} {
      lappend misses [list $iterm $value]
    }
  }
  return $misses
}

set delays 0
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set misses {}
  foreach mode {shift func} {
    read_mode $mode
    foreach iterm [check_pins] {
      set value [slack ff_n40C_1v95 min [sta_pin $iterm]]
      if {$value ne "-" && $value < $hold_margin && $iterm ni $misses} {
        lappend misses $iterm
        note "Hold $mode round $round: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $value ns"
      }
    }
    foreach miss [moved_misses $hold_margin] {
      lassign $miss iterm value
      if {$iterm ni $misses} {
        lappend misses $iterm
        note "Hold $mode round $round: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $value ns, through"
      }
    }
  }
  if {$misses eq ""} {
    break
  }
  foreach iterm $misses {
    set spare [eco::take_spare dlygate4sd3_1 [eco::iterm_location $iterm] {} $reach]
    if {$spare eq "NULL"} {
      fail "no spare delay cell lies within $::env(ECO_BUFFER_REACH) um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    eco::insert_spare $block $spare [$iterm getNet] [list $iterm] ${prefix}_delay_[incr delays]
    note "  delay [$spare getName] ahead of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}

# Lines of a limit report on pins of the given nets
proc violations_on {report nets} {
  set lines {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    set pin [lindex [split [string trim $line]] 0]
    if {![string match */* $pin]} {
      continue
    }
    set inst [$::block findInst [eco::db_name [file dirname $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [file tail $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

# Slew, capacitance and fanout of the new and rewired nets on placement
# estimates
read_mode func
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_estimate.rpt
set estimate_violations [violations_on $reports/electrical_estimate.rpt [lsort -unique $eco::touched]]
if {$estimate_violations ne ""} {
  note "Electrical misses on new and rewired nets before routing:"
  foreach line $estimate_violations {
    note "  $line"
  }
}

foreach {name spare} [array get eco::spare_of] {
  $spare setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set rerouted {}
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
note "Nets rerouted: [llength $rerouted]"

global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)

# No diode may be added: nets that break the antenna rule are routed again
# once, and a violation left after that is a failure
set antennas [check_antennas -report_file $reports/antennas.log]
if {$antennas > 0} {
  note "Antenna violations after routing: $antennas, routed again"
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)
  set antennas [check_antennas -report_file $reports/antennas.log]
}
note "Antenna violations: $antennas"
if {$antennas > 0} {
  fail "$antennas antenna violations remain (reports/antennas.log)"
}
set handle [open $reports/route_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
note "Router violations: $violations"
if {$violations > 0} {
  fail "$violations router violations (reports/route_drc.rpt)"
}

# -----------------------------------------------------------------------------
# Timing after the edit
# -----------------------------------------------------------------------------

extract_corners $reports
note "Parasitics after: extracted in this run"
timing_table after
leaf_hold after

foreach mode {shift func} {
  read_mode $mode
  foreach iterm [check_pins] {
    set value [slack ff_n40C_1v95 min [sta_pin $iterm]]
    if {$value ne "-" && $value < 0} {
      fail "hold in $mode mode at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $value ns at ff"
    }
  }
  foreach miss [moved_misses 0] {
    lassign $miss iterm value
    fail "hold in $mode mode through [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $value ns at ff"
  }
}

# Every pin of a new or rewired net, in both modes
foreach mode {func shift} {
  read_mode $mode
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_after_$mode.rpt
  foreach line [violations_on $reports/electrical_after_$mode.rpt [lsort -unique $eco::touched]] {
    fail "electrical limit in $mode mode on a new or rewired net: [string trim $line]"
  }
}

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Drawn as at the revision's finish, and met5's shapes then replaced by the
# revision's own, read from its DEF, so that met5 stays exactly as it was
set core [$block getCoreArea]
set die  [$block getDieArea]
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}
set fill_rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
density_fill -rules $fill_rules -area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $notch_y]]
density_fill -rules $fill_rules -area [list [microns [$core xMin]] [microns $notch_y] [microns $notch_x] [microns [$core yMax]]]

set top_fill [[$db getTech] findLayer met5]
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $top_fill} {
    odb::dbFill_destroy $fill
  }
}
set revision_fill 0
set handle [open $::env(ECO_START_DEF)]
set inside 0
while {[gets $handle line] >= 0} {
  if {!$inside} {
    set inside [string match "FILLS *" $line]
    continue
  }
  if {[string match "END FILLS*" $line]} {
    break
  }
  if {[regexp {LAYER met5 .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    odb::dbFill_create $block 0 0 $top_fill $x0 $y0 $x1 $y1
    incr revision_fill
  }
}
close $handle
note "Metal fill: [llength [$block getFills]] shapes, met5's $revision_fill taken from $::env(ECO_START_DEF)"
if {$revision_fill == 0} {
  fail "no met5 fill was read from $::env(ECO_START_DEF)"
}
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

lassign [eco::cell_changes $block $start_cells] added removed resized moved
note [format "Cells added %d, removed %d, resized %d, moved %d" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved]]
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  if {$names ne ""} {
    fail "cells $label: [lrange $names 0 19]"
  }
}

note "Spares used"
note [format "  %-26s %-14s %-18s %9s %9s %s" Function Spare Type "X um" "Y um" "Inputs left on tie"]
set by_type [dict create]
foreach name [lsort [array names eco::spare_of]] {
  set spare $eco::spare_of($name)
  lassign [eco::location $spare] x y
  dict incr by_type [eco::cell_type $spare]
  note [format "  %-26s %-14s %-18s %9.1f %9.1f %s" $name [$spare getName] [eco::cell_type $spare] \
    [microns $x] [microns $y] [eco::tied_inputs $spare]]
}
note "Spares used by type: $by_type"

note "New and rewired nets, routed length"
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [microns [$wire getLength]]}]
  set kind [expr {[string match ${prefix}_* $name] ? "new" : "rewired"}]
  note [format "  %-8s %-40s %9.1f um %4d pins" $kind $name $length [$net getITermCount]]
}

note "Run time to the report: [expr {[clock seconds] - $started}] s"
if {$failures eq ""} {
  note "Result: no failure"
} else {
  note "Result: [llength $failures] failures"
  foreach text $failures {
    note "  $text"
  }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

eco::write_chains $out/scan_chains.txt "# Scan chains of tda after the ECO $prefix, written by flow/eco_metal.tcl"
write_db $out/final.odb

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $out/final.def

set cells_without_logic {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match *__fill_* [$master getName]]
        || [string match *__decap_* [$master getName]] || [string match *__tapvpwrvgnd_* [$master getName]]} {
      lappend cells_without_logic [$master getName]
    }
  }
}
write_verilog -remove_cells $cells_without_logic $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
close $summary
if {$failures ne ""} {
  exit 1
}
