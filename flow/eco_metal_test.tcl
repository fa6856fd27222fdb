# -----------------------------------------------------------------------------
# eco_metal_test.tcl: the metal-only ECO's stops on bad edits
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_patch.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set port  $::env(ECO_CLOCK_PORT)
set faults 0
proc expect {label ok} {
  if {$ok} {
    puts "PASS $label"
  } else {
    puts "FAIL $label"
    incr ::faults
  }
}

# -----------------------------------------------------------------------------
# Clock of a new flop
# -----------------------------------------------------------------------------

set eco::free [eco::free_spares $block]
set flop [eco::take_spare sdfrtp_1 {0 0}]
set leaves [eco::free_clock_leaves $block $port]

# A leaf behind a clock gate, found from any register that one clocks
set gated ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  lassign [eco::clock_path [$clock getNet]] cells gating root
  if {$gating ne ""} {
    set gated [$clock getNet]
    break
  }
}
expect "a gated leaf exists ([expr {$gated eq "" ? "none" : [$gated getName]}])" [expr {$gated ne ""}]
expect "the gated leaf is not offered" [expr {$gated ni $leaves}]

eco::rewire [$flop findITerm CLK] $gated
expect "a flop on the gated leaf stops the edit" [catch {eco::require_free_clock $flop $port} message]
puts "  $message"

eco::rewire [$flop findITerm CLK] [lindex [eco::nearest_leaf $leaves $flop] 1]
expect "a flop on the nearest free leaf passes" [expr {![catch {eco::require_free_clock $flop $port}]}]
expect "a spare with a joined clock is no longer free" \
  [expr {$flop ni [dict get [eco::free_spares $block] sdfrtp_1]}]

# -----------------------------------------------------------------------------
# Cell changes
# -----------------------------------------------------------------------------

set start [eco::cell_snapshot $block]
lassign [eco::cell_changes $block $start] added removed resized moved
expect "no change is counted on the start" [expr {[llength [concat $added $removed $resized $moved]] == 0}]

set inverter [eco::take_spare inv_1 {0 0}]
lassign [$inverter getLocation] x y
$inverter setPlacementStatus PLACED
$inverter setLocation [expr {$x + 460}] $y
$inverter swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2]
set filler ""
foreach inst [$block getInsts] {
  if {[string match *__fill_* [[$inst getMaster] getName]]} {
    set filler $inst
    break
  }
}
odb::dbInst_destroy $filler
odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] extra_buffer
lassign [eco::cell_changes $block $start] added removed resized moved
expect "a moved spare is counted" [expr {$moved eq [list [$inverter getName]]}]
expect "a resized spare is counted" [expr {$resized eq [list [$inverter getName]]}]
expect "a removed filler is counted" [expr {[llength $removed] == 1}]
expect "an added buffer is counted" [expr {$added eq {extra_buffer}}]

puts "Metal-only ECO stops: $faults faults"
exit [expr {$faults > 0}]
