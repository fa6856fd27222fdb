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

# -----------------------------------------------------------------------------
# Clock port of a new flop's registers
# -----------------------------------------------------------------------------

eco::read_functions $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
eco::index_database $block
expect "ring registers take ring_clk" [expr {[eco::register_port u_ring.snapshot_*] eq "ring_clk"}]
expect "registers of two clock ports stop the edit" \
  [expr {[catch {eco::register_port u_*} message] && [string match *FLW-0963* $message]}]
puts "  $message"

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------

eco::read_chains $::env(ECO_CHAINS)
expect "the start's chains end on no synchronizer stage" [expr {[eco::chain_end_faults] eq ""}]
set ring_chain [lindex [lsort -integer [array names eco::chains]] end]
set saved $eco::chains($ring_chain)
lappend eco::chains($ring_chain) {u_status.u_toggle_sync.stage1[1]$_DFF_PP0_}
set found [eco::chain_end_faults]
expect "a chain that ends on a first stage is found" [expr {[llength $found] == 1}]
puts "  [lindex $found 0]"
set eco::chains($ring_chain) [linsert $saved 0 [$flop getName]]
set eco::spare_of(first_stage) $flop
lappend eco::items [dict create name first_stage kind flop register u_ring.u_status_armed_sync.stage1]
set found [eco::chain_end_faults]
expect "a spare bound to a first stage at a chain's head is found" [expr {[llength $found] == 1}]
puts "  [lindex $found 0]"
set eco::chains($ring_chain) $saved

# -----------------------------------------------------------------------------
# Chain head moves
# -----------------------------------------------------------------------------

set clk_chains [lrange [lsort -integer [array names eco::chains]] 0 end-1]
set from [lindex $clk_chains end-1]
set to   [lindex $clk_chains end]
set head [eco::stem [lindex $eco::chains($from) 0]]
set lengths [list [llength $eco::chains($from)] [llength $eco::chains($to)]]
eco::chain_head [eco::stem [lindex $eco::chains($from) 1]] $to
expect "a head move of a flop that no chain begins with stops the edit" \
  [expr {[catch {eco::move_heads $block} message] && [string match *FLW-0969* $message]}]
puts "  $message"
set eco::heads {}
eco::chain_head $head $to
eco::move_heads $block
expect "a head move shortens one chain and lengthens the other" \
  [expr {[llength $eco::chains($from)] == [lindex $lengths 0] - 1 && [llength $eco::chains($to)] == [lindex $lengths 1] + 1
         && [eco::stem [lindex $eco::chains($to) 0]] eq $head}]
set moved [eco::register_inst $head]
set second [$block findInst [eco::db_name [lindex $eco::chains($to) 1]]]
expect "the moved flop drives the old head's scan input" \
  [expr {[[$second findITerm SCD] getNet] eq [[$moved findITerm Q] getNet]}]

# -----------------------------------------------------------------------------
# Moved loads and pins held high
# -----------------------------------------------------------------------------

eco::net pending register u_ring.snapshot_pending Q
eco::net toggle  register u_ring.snapshot_toggle  Q
set eco::moves {}
eco::move pending toggle toggle
expect "a move at a driver with no input on the source stops the edit" \
  [expr {[catch {eco::move_loads} message] && [string match *FLW-0964* $message]}]
puts "  $message"
set eco::moves {}

eco::hold_high {u_status.snapshot_data*} RESET_B
expect "pins beyond every tie's reach stop the edit" \
  [expr {[catch {eco::tie_high $block test 20000 72} message] && [string match *FLW-0967* $message]}]
puts "  $message"
expect "more pins than the ties may take stop the edit" \
  [expr {[catch {eco::tie_high $block test 250000 2} message] && [string match *FLW-0967* $message]}]
puts "  $message"
set tie_of [eco::tie_high $block test 250000 72]
set counts [dict create]
dict for {iterm tie} $tie_of {
  dict incr counts [$tie getName]
}
expect "every held pin is on a tie, none over its fanout ([dict values $counts])" \
  [expr {[dict size $tie_of] > 0 && [tcl::mathfunc::max {*}[dict values $counts]] <= 72
         && [lsort -unique [lmap {iterm tie} $tie_of {string match test_spare_*_high [[$iterm getNet] getName]}]] eq 1}]

# -----------------------------------------------------------------------------
# Released spares
# -----------------------------------------------------------------------------

set eco::free [eco::free_spares $block]
set logic_cell [eco::register_inst u_ring.snapshot_pending]
expect "a release of a cell that is no spare stops the edit" \
  [expr {[catch {eco::release [list [$logic_cell getName]]} message] && [string match *FLW-0960* $message]}]
puts "  $message"
set bound [lindex [dict get $eco::free inv_1] 0]
expect "a release of a free spare stops the edit" \
  [expr {[catch {eco::release [list [$bound getName]]} message] && [string match *FLW-0959* $message]}]
puts "  $message"

# A free inverter bound between a register and another spare's input, as an
# earlier change would leave it, then released: the load comes back to the
# table without a driver, and the inverter is free again
set load [lindex [dict get $eco::free nand2_1] 0]
$bound setDoNotTouch 0
eco::rewire [$bound findITerm A] [[$logic_cell findITerm Q] getNet]
set bound_net [odb::dbNet_create $block test_bound]
[$bound findITerm Y] connect $bound_net
eco::rewire [$load findITerm A] $bound_net
set eco::free [eco::free_spares $block]
set eco::released {}
eco::release [list [$bound getName]]
lassign [eco::release_cells $block] orphans removed
expect "a released spare's load is returned" [expr {$orphans eq [list [$load findITerm A]]}]
expect "the returned load has no driver until the table drives it" \
  [expr {[eco::undriven $orphans] eq $orphans}]
expect "the released spare is free again" [expr {$bound in [dict get [eco::free_spares $block] inv_1]}]
expect "its output net keeps only the returned load" \
  [expr {[$block findNet test_bound] ne "NULL" && [[$block findNet test_bound] getITermCount] == 1}]
eco::rewire [$load findITerm A] [[$logic_cell findITerm Q] getNet]
expect "a driven load passes" [expr {[eco::undriven $orphans] eq ""}]

# -----------------------------------------------------------------------------
# Chain balance by moving flops
# -----------------------------------------------------------------------------

eco::read_chains $::env(ECO_CHAINS)
set pair [lrange [lsort -integer [array names eco::chains]] 0 1]
lassign $pair long short
foreach round {1 2} {
  lassign [eco::best_move $block $short $long] hop cost position index
  eco::move_flop $block $short $position $long $index
}
set before [lmap chain $pair {llength $eco::chains($chain)}]
expect "two moves leave chains $pair unbalanced ($before)" \
  [expr {abs([lindex $before 0] - [lindex $before 1]) > 1}]
set moves [eco::transfer_flops $block $pair]
set after [lmap chain $pair {llength $eco::chains($chain)}]
expect "the transfer balances them again ($after, [llength $moves] moves)" \
  [expr {abs([lindex $after 0] - [lindex $after 1]) <= 1 && [llength $moves] == 2}]

puts "Metal-only ECO stops: $faults faults"
exit [expr {$faults > 0}]
