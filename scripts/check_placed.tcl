# -----------------------------------------------------------------------------
# check_placed.tcl: placed layout's constraints, macros and supplies
# -----------------------------------------------------------------------------

set root [file normalize [file dirname [info script]]/..]
set def_file [expr {[info exists ::env(TDA_DEF)] ? $::env(TDA_DEF) : "$root/build/tda/flow/placed.def"}]
set sdc_file [expr {[info exists ::env(TDA_SDC)] ? $::env(TDA_SDC) : "$root/constraints/tda_func.sdc"}]

# -----------------------------------------------------------------------------
# Views and layout
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set srams $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $srams/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_lef $srams/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $root/build/tda/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_def $def_file

set passed 0
set failed 0
proc verdict {name faults detail} {
  global passed failed
  if {$faults == 0} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# -----------------------------------------------------------------------------
# Constraints: every name matches, every endpoint is constrained
# -----------------------------------------------------------------------------

# The messages of read_sdc are kept to find names that match nothing
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set sdc_text [sta::redirect_string_end]
set unmatched [regexp -all -line {^.*(not found|matches nothing|no objects).*$} $sdc_text]
if {$read_error} {
  verdict sdc 1 "read_sdc stopped: $message"
} else {
  verdict sdc $unmatched "$unmatched constraint names match nothing"
}
if {$unmatched} {
  puts $sdc_text
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -generated_clocks
set setup_text [sta::redirect_string_end]

# Spare flops have their clock pin on the cluster's tie net, so they are
# the only registers that may be reported unclocked
set spare_pins 0
set kept {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^\s*(spare_\d+_\d+)/CLK\s*$} $line -> name]} {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      incr spare_pins
      continue
    }
  }
  lappend kept $line
}
set setup_text [join $kept "\n"]
regsub -line "^Warning: There are $spare_pins unclocked register/latch pins\\.\\s*$" $setup_text "" setup_text
if {$spare_pins > 0} {
  puts "NOTE constrained: $spare_pins clock pins of spare flops tied low, unclocked by the spare plan"
}
set setup_lines [regexp -all -line {\S} $setup_text]
verdict constrained $setup_lines "check_setup reports [expr {$setup_lines ? "these lines" : "nothing"}]"
if {$setup_lines} {
  puts $setup_text
}

# -----------------------------------------------------------------------------
# Macros: placed, inside the die, on the grid, legal orientation, no overlap
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set macros {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "  $name is not placed"
    incr faults
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  $name lies outside the die"
    incr faults
  }
  set location [$inst getLocation]
  if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} {
    puts "  $name is off the manufacturing grid"
    incr faults
  }
  if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
    puts "  $name has orientation [$inst getOrient]"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr faults
    }
  }
}
verdict macros $faults "[llength $macros] macros"
if {[llength $macros] != 10} {
  verdict macro_count 1 "expected ten macros"
}

# -----------------------------------------------------------------------------
# Supplies: every supply pin on its net, each net's grid connected
# -----------------------------------------------------------------------------

set faults 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr faults
      if {$faults <= 10} {
        puts "  [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
verdict supply_pins $faults "$faults supply pins off their nets"
foreach net_name {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net_name} message]
  verdict grid_$net_name $grid_error [expr {$grid_error ? $message : "connected"}]
}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
