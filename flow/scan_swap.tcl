# -----------------------------------------------------------------------------
# scan_swap.tcl: replace every flop by its scan flop
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs wait for stitching on a tie-low net, one tie cell per flop
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_net  [odb::dbNet_create $block scan_in_tie]
set tie_inst [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie_cell]
[$tie_inst findITerm $tie_port] connect $tie_net

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set swapped [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name {sky130_fd_sc_hd__s\1} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "$name: $master_name has no scan flop $twin_name"
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 902 "$twin_name has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SCD] connect $tie_net
  [$scan_inst findITerm SCE] connect $scan_enable
  dict incr swapped "$master_name -> $twin_name"
}

# The scan flops are new instances, so the constraints that name registers
# are read again to find them, before tie cells named after the flops appear
read_sdc $::env(TDA_SDC)

set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
repair_tie_fanout $tie_lib/$tie_cell/$tie_port

puts "Scan flops"
set total 0
dict for {pair count} $swapped {
  puts [format "  %-58s %6d" $pair $count]
  incr total $count
}
puts [format "  %-58s %6d" total $total]
