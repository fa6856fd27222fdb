# -----------------------------------------------------------------------------
# eco_spares.tcl: spare cell binding for metal-only ECOs
# -----------------------------------------------------------------------------

namespace eval eco {
  variable items    {}
  variable moves    {}
  variable held     {}
  variable branches {}
  variable heads    {}
  variable released {}
  variable by_link  0
  variable nets
  variable places
  variable spare_of
  variable used_keys
  variable gate_pattern {__(s?dlclkp|dlclkp)_[0-9]+$}
  variable tree_pattern {__(clk)?(buf|inv)_[0-9]+$}

  # No chain link starts at a flop of the lanes or the bank ports, whose
  # paths have the least slack, since the link's new scan input loads the
  # flop's output
  variable quiet_units {^u_descriptor\.g_two_lanes\.|^u_(front|rear)_port_}
}

# -----------------------------------------------------------------------------
# Database nets of the table
# -----------------------------------------------------------------------------

proc eco::register_inst {name} {
  variable registers
  if {![info exists registers($name)]} {
    utl::error FLW 990 "The database has no register $name"
  }
  return $registers($name)
}

proc eco::register_net {name pin} {
  set iterm [[register_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "Register $name has no net on pin $pin"
  }
  $iterm getNet
}

# Leaves of a function: a register's output, its complement, and a port
proc eco::Q {name} {
  variable used_keys
  dict set used_keys "S:$name:Q" 1
  leaf "S:$name:Q"
}
proc eco::N {name} {
  variable mask
  expr {~[Q $name] & $mask}
}
proc eco::P {name} {
  variable used_keys
  dict set used_keys "P:$name" 1
  leaf "P:$name"
}

proc eco::function_value {expression} {
  variable mask
  expr "([namespace eval ::eco [list expr $expression]]) & \$::eco::mask"
}

# Database nets that carry a function of register outputs and ports, each
# proved equal to it over every value of the leaves of both
proc eco::function_nets {expression} {
  variable by_value
  variable used_keys
  variable proof_leaves
  variable assignment
  variable mask
  set used_keys [dict create]
  set value [function_value $expression]
  set keys [dict keys $used_keys]
  if {![info exists by_value($value)]} {
    return {}
  }
  set proved {}
  foreach net $by_value($value) {
    set support [support db [$net getName] $proof_leaves]
    set all [lsort -unique [concat $keys $support]]
    if {$support eq "" || [llength $all] > $proof_leaves} {
      continue
    }
    set rows [expr {1 << [llength $all]}]
    set assignment [dict create]
    set column 0
    foreach key $all {
      set period [expr {1 << $column}]
      set pattern [string repeat "[string repeat 1 $period][string repeat 0 $period]" [expr {$rows / (2 * $period)}]]
      dict set assignment $key [expr "0b$pattern"]
      incr column
    }
    set saved_mask $mask
    set mask [expr {(1 << $rows) - 1}]
    array unset ::eco::proof_db
    set equal [expr {[function_value $expression] == [evaluate db [$net getName] ::eco::proof_db]}]
    set mask $saved_mask
    set assignment [dict create]
    if {$equal} {
      lappend proved $net
    }
  }
  return $proved
}

# A named signal of the table: one net, or several of one function, of
# which each load takes the nearest
proc eco::net {name kind args} {
  variable nets
  switch $kind {
    register {
      lassign $args register pin
      set found [list [register_net $register $pin]]
    }
    function {
      set found [function_nets [lindex $args 0]]
      if {$found eq ""} {
        utl::error FLW 992 "No net of the database carries $name: [lindex $args 0]"
      }
    }
    named {
      set net [[ord::get_db_block] findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        utl::error FLW 961 "The database has no net [lindex $args 0] for $name"
      }
      set found [list $net]
    }
    default {
      utl::error FLW 993 "Unknown kind $kind of net $name"
    }
  }
  set nets($name) $found
}

# -----------------------------------------------------------------------------
# Table of the change
# -----------------------------------------------------------------------------

# A place of the table: the location of a register, near which its cells
# take their spares
proc eco::place {name register} {
  variable places
  set places($name) [location [register_inst $register]]
}

# A place at the centre of a spare cluster, for cells that must sit beside
# that cluster's flops
proc eco::cluster_place {name cluster} {
  variable places
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${cluster}_* [$inst getName]]} {
      lassign [location $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    utl::error FLW 982 "The database has no spare cluster $cluster"
  }
  set places($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A gate: its spare type, place and input pins with table names. Its output
# net takes the gate's name. TYPE:PIN names the output of a cell with two.
proc eco::gate {name type place args} {
  variable items
  lassign [split $type :] type output
  lappend items [dict create name $name type $type output $output place $place kind gate pins $args]
}

# A new register on a spare scan flop. Clock, scan pins and reset are joined
# by the flow; reset_like names the registers whose clock port and reset net
# it takes.
proc eco::flop {name type place register reset_like args} {
  variable items
  lappend items [dict create name $name type $type output Q place $place kind flop register $register \
    reset_like $reset_like port [register_port $reset_like] pins $args]
}

# Clock port of the registers that a pattern names, which must share one
proc eco::register_port {pattern} {
  variable registers
  set ports {}
  foreach name [lsort [array names registers $pattern]] {
    set clock [$registers($name) findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [clock_path [$clock getNet]] cells gating root
    if {$root ni $ports} {
      lappend ports $root
    }
  }
  if {[llength $ports] != 1} {
    utl::error FLW 963 "The registers $pattern are clocked from [llength $ports] ports ('[join $ports {', '}]'), not one"
  }
  lindex $ports 0
}

# A longer clock branch than the settings allow, for the new flops of one
# port, where no spare flop lies within the usual branch of a leaf
proc eco::clock_branch {port microns} {
  variable branches
  dict set branches $port $microns
}

proc eco::branch_limit {port} {
  variable branches
  if {[dict exists $branches $port]} {
    return [dict get $branches $port]
  }
  return $::env(ECO_CLOCK_BRANCH)
}

# The first flop of a chain moves to the head of another chain that begins
# beside it, so that a new flop may join the first chain and the chains stay
# balanced
proc eco::chain_head {register chain} {
  variable heads
  lappend heads [list $register $chain]
}

# Loads of a database net that the change moves onto a table signal: every
# load but scan pins, antenna diodes and the table's own cells, or with only
# given, just the inputs of the cells that drive the nets it names
proc eco::move {source target {only {}}} {
  variable moves
  lappend moves [list $source $target $only]
}

# Register pins that the change holds high, each from the tie cell of a
# nearby spare cluster
proc eco::hold_high {patterns pin} {
  variable held
  lappend held [list $patterns $pin]
}

# An input of an existing cell that the change drives from a table net
proc eco::drive {register pin source} {
  variable items
  lappend items [dict create name "$register/$pin" kind drive register $register pin $pin source $source]
}

# Bound spares of an earlier metal change that this one frees, since the
# table builds their function again on other spares: they join the free
# list at once, and leave the design before the edit (release_cells)
proc eco::release {cells} {
  variable released
  variable free
  set block [ord::get_db_block]
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_\d+$} $name]} {
      utl::error FLW 960 "$name is no spare cell, so it cannot be released"
    }
    set type [cell_type $inst]
    if {[dict exists $free $type] && $inst in [dict get $free $type]} {
      utl::error FLW 959 "$name is free already, so it cannot be released"
    }
    lappend released $inst
    dict lappend free $type $inst
  }
}

# New flops take the cheapest link on any chain of their clock, and the
# chains are then brought back to within one flop of each other by handing
# flops from the longest chains to the shortest (transfer_flops), for a
# change whose flops lie where the shortest chains do not pass
proc eco::chains_by_link {} {
  variable by_link
  set by_link 1
}

proc eco::item {name} {
  variable items
  foreach item $items {
    if {[dict get $item name] eq $name} {
      return $item
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

proc eco::cell_type {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} type
  return $type
}

# A spare is free while every input is on its cluster's tie net and no
# output is connected
proc eco::free_spares {block} {
  set free [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_\d+$} [$inst getName] -> cluster]} {
      continue
    }
    set tie "${cluster}_low"
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" || [$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
        set unused 0
      }
    }
    if {$unused} {
      dict lappend free [cell_type $inst] $inst
    }
  }
  return $free
}

proc eco::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest free spare of a type, taken off the free list. Its do-not-touch
# mark is lifted for the rewiring and set again before routing.
proc eco::take_spare {type near {allowed {}} {reach {}}} {
  variable free
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    utl::error FLW 994 "No free spare $type is left"
  }
  set best ""
  foreach inst [dict get $free $type] {
    if {$allowed ne "" && $inst ni $allowed} {
      continue
    }
    set d [distance [location $inst] $near]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $inst]
    }
  }
  if {$reach ne "" && ($best eq "" || [lindex $best 0] > $reach)} {
    return NULL
  }
  if {$best eq ""} {
    utl::error FLW 987 "No free spare $type is left where it may serve"
  }
  set inst [lindex $best 1]
  set rest [lsearch -all -inline -not -exact [dict get $free $type] $inst]
  dict set free $type $rest
  $inst setDoNotTouch 0
  return $inst
}

# The released cells leave the design. A released flop leaves its scan
# chain, and a released buffer or delay cell whose output still reaches
# other cells hands them its input net. Every input then returns to the
# cluster's tie net and every output is left open, as in a free spare, and
# a net left with no pin is removed. The loads that the released outputs
# still reach are returned: the table must drive each of them again.
proc eco::release_cells {block} {
  variable released
  variable touched
  foreach inst $released {
    if {[$inst findITerm SCD] ne "NULL" && [chain_of [string map {\\ ""} [$inst getName]]] ne ""} {
      leave_chain $inst
    }
  }
  foreach inst $released {
    if {[cell_type $inst] ni {buf_8 dlygate4sd3_1}} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $released} {
        rewire $iterm $input
      }
    }
  }
  set orphans {}
  set old_nets {}
  foreach inst $released {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [$load getInst] ni $released} {
            lappend orphans $load
          }
        }
      }
    }
  }
  foreach inst $released {
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    set tie [$block findNet ${cluster}_low]
    if {$tie eq "NULL"} {
      utl::error FLW 958 "The spare cluster $cluster has no tie net ${cluster}_low"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend old_nets $net
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set held [$net isDoNotTouch]
          $net setDoNotTouch 0
          $iterm disconnect
          $net setDoNotTouch $held
          lappend touched [$net getName]
        }
      } elseif {[$iterm isInputSignal]} {
        rewire $iterm $tie
      }
    }
    # A cell that the table binds again keeps the mark that binding lifted
    $inst setDoNotTouch $kept
  }
  set removed {}
  foreach net [lsort -unique $old_nets] {
    if {[$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} {
      lappend removed [$net getName]
      odb::dbNet_destroy $net
    }
  }
  list $orphans $removed
}

# Pins among the given whose net has no driver
proc eco::undriven {iterms} {
  set found {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
      lappend found $iterm
    }
  }
  return $found
}

# -----------------------------------------------------------------------------
# Binding
# -----------------------------------------------------------------------------

proc eco::iterm_location {iterm} {
  location [$iterm getInst]
}

# Cells are bound in table order, each to the free spare of its type that
# lies nearest to its place. Flops take only the spares given for their
# clock port, those near a leaf of it that they may join.
proc eco::bind_spares {flops} {
  variable items
  variable places
  variable spare_of
  foreach item $items {
    if {[dict get $item kind] eq "drive"} {
      continue
    }
    set name [dict get $item name]
    set allowed [expr {[dict get $item kind] eq "flop" ? [dict get $flops [dict get $item port]] : {}}]
    set spare_of($name) [take_spare [dict get $item type] $places([dict get $item place]) $allowed]
  }
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

# The tie nets and the spares that an earlier change bound are do-not-touch,
# so the mark is lifted around each change of a pin and set again
proc eco::rewire {target net} {
  set held {}
  foreach other [list [$target getNet] $net [$target getInst]] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  connect $target $net
  foreach other $held {
    $other setDoNotTouch 1
  }
}

# Net of a table signal for a pin at a place: the nearest of the database
# nets of that function, or the output net of the table's cell
proc eco::signal_net {name near} {
  variable nets
  variable output_net
  variable long_net
  variable buffer_reach
  if {[info exists output_net($name)]} {
    return $output_net($name)
  }
  set best ""
  foreach net $nets($name) {
    set d [pin_distance $net $near]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  if {[lindex $best 0] <= $long_net} {
    return [lindex $best 1]
  }

  # A far pin takes the net whose driver has a free spare buffer within
  # reach, by the shortest way through that buffer, since the far load is
  # moved onto such a buffer later
  set through ""
  foreach net $nets($name) {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set from [iterm_location $driver]
    set buffer [nearest_free buf_8 $from $buffer_reach]
    if {$buffer eq ""} {
      continue
    }
    set d [expr {[lindex $buffer 0] + [distance [location [lindex $buffer 1]] $near]}]
    if {$through eq "" || $d < [lindex $through 0]} {
      set through [list $d $net]
    }
  }
  if {$through eq ""} {
    return [lindex $best 1]
  }
  lindex $through 1
}

# Distance from a point to the nearest cell or port of a net
proc eco::pin_distance {net near} {
  set best ""
  foreach iterm [$net getITerms] {
    set d [distance [iterm_location $iterm] $near]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set d [distance [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $near]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Output nets are made first, so that any cell can read any other
proc eco::make_outputs {block prefix} {
  variable items
  variable spare_of
  variable output_net
  foreach item $items {
    if {[dict get $item kind] eq "drive"} {
      continue
    }
    set name [dict get $item name]
    set spare $spare_of($name)
    set output [odb::dbNet_create $block "${prefix}_$name"]
    foreach iterm [$spare getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [dict get $item output] in [list "" $pin]} {
        $iterm connect $output
        break
      }
    }
    set output_net($name) $output
    lappend eco::touched [$output getName]
  }
}

proc eco::wire_inputs {} {
  variable items
  variable spare_of
  foreach item $items {
    switch [dict get $item kind] {
      drive {
        set iterm [[register_inst [dict get $item register]] findITerm [dict get $item pin]]
        rewire $iterm [signal_net [dict get $item source] [iterm_location $iterm]]
      }
      default {
        set spare $spare_of([dict get $item name])
        foreach {pin source} [dict get $item pins] {
          set iterm [$spare findITerm $pin]
          if {$iterm eq "NULL"} {
            utl::error FLW 996 "Spare [$spare getName] has no pin $pin"
          }
          rewire $iterm [signal_net $source [location $spare]]
        }
      }
    }
  }
}

# A spare buffer or delay cell between a net's driver and the given loads
proc eco::insert_spare {block spare net loads name} {
  variable spare_of
  set spare_of($name) $spare
  set output [odb::dbNet_create $block $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      rewire $iterm $net
    }
  }
  foreach load $loads {
    rewire $load $output
  }
  lappend eco::touched [$output getName]
  return $spare
}

# Loads moved by the table, each onto the nearest net of its target
proc eco::move_loads {} {
  variable moves
  variable nets
  variable spare_of
  set table_cells [lmap {name spare} [array get spare_of] {set spare}]
  set moved {}
  foreach entry $moves {
    lassign $entry source target only
    set cells {}
    foreach name $only {
      foreach output $nets($name) {
        set driver [$output getFirstOutput]
        if {$driver ne "NULL"} {
          lappend cells [$driver getInst]
        }
      }
    }
    set loads {}
    foreach net $nets($source) {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK} || $inst in $table_cells
            || [[$inst getMaster] getType] eq "CORE_ANTENNACELL" || $only ne "" && $inst ni $cells} {
          continue
        }
        lappend loads $iterm
      }
    }
    if {$loads eq ""} {
      utl::error FLW 964 "No load of $source is moved onto $target[expr {$only eq "" ? "" : " at the drivers of $only"}]"
    }
    foreach iterm $loads {
      rewire $iterm [signal_net $target [iterm_location $iterm]]
      lappend moved [list $source $target $iterm]
    }
  }
  return $moved
}

# Held pins go to the HI outputs of the spare clusters' tie cells, no tie
# taking more than fanout pins or any pin beyond reach. Pins with the fewest
# ties in reach choose first, the farthest of them first, each the nearest
# tie with room. The HI output has no timing arc, so only the pins' own
# limits and the wire bound each tie net.
proc eco::tie_high {block prefix reach fanout} {
  variable held
  variable registers
  variable spare_of
  set pins {}
  foreach entry $held {
    lassign $entry patterns pin
    foreach pattern $patterns {
      # A table flop is named by its item
      if {[info exists spare_of($pattern)]} {
        set cells [list $pattern $spare_of($pattern)]
      } else {
        set cells {}
        foreach name [lsort -dictionary [array names registers $pattern]] {
          lappend cells $name $registers($name)
        }
      }
      if {$cells eq ""} {
        utl::error FLW 965 "The database has no register $pattern to hold high"
      }
      foreach {name cell} $cells {
        set iterm [$cell findITerm $pin]
        if {$iterm eq "NULL"} {
          utl::error FLW 966 "Register $name has no pin $pin"
        }
        lappend pins $iterm
      }
    }
  }

  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_tie$} [$inst getName]]} {
      lappend ties $inst
    }
  }
  set choices {}
  foreach iterm $pins {
    set options {}
    foreach tie $ties {
      set d [distance [iterm_location $iterm] [location $tie]]
      if {$d <= $reach} {
        lappend options [list $d $tie]
      }
    }
    if {$options eq ""} {
      utl::error FLW 967 "No spare tie cell lies within [expr {$reach / 1000.0}] um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set options [lsort -integer -index 0 $options]
    lappend choices [list [llength $options] [lindex $options 0 0] $iterm $options]
  }
  set choices [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $choices]]
  set tie_of [dict create]
  set count [dict create]
  foreach choice $choices {
    lassign $choice number nearest iterm options
    foreach option $options {
      set tie [lindex $option 1]
      if {![dict exists $count $tie] || [dict get $count $tie] < $fanout} {
        dict set tie_of $iterm $tie
        dict incr count $tie
        break
      }
    }
    if {![dict exists $tie_of $iterm]} {
      utl::error FLW 967 "No spare tie cell with room lies within [expr {$reach / 1000.0}] um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }

  set high [dict create]
  foreach tie [lsort -unique [lmap {iterm tie} $tie_of {$tie getName}]] {
    set inst [$block findInst $tie]
    regexp {^(spare_\d+)_tie$} $tie -> cluster
    set net [odb::dbNet_create $block "${prefix}_${cluster}_high"]
    $inst setDoNotTouch 0
    [$inst findITerm HI] connect $net
    $inst setDoNotTouch 1
    lappend eco::touched [$net getName]
    dict set high $tie $net
  }
  foreach iterm $pins {
    rewire $iterm [dict get $high [[dict get $tie_of $iterm] getName]]
  }
  return $tie_of
}

# Free spare inputs left on the tie net are counted by cell, so that the
# report shows which bound cells still hold one
proc eco::tied_inputs {cell} {
  set tied {}
  regexp {^(spare_\d+)_} [$cell getName] -> cluster
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${cluster}_low"} {
      lappend tied [[$iterm getMTerm] getName]
    }
  }
  return $tied
}

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

# Cells from a clock net up to its port, and the port's name. A cell that is
# neither a buffer nor an inverter ends the walk as a gating cell.
proc eco::clock_path {net} {
  variable gate_pattern
  variable tree_pattern
  set cells {}
  set gating {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list $cells $gating [$bterm getName]]
      }
      return [list $cells $gating ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells [$inst getName]
    if {[regexp $gate_pattern $master]} {
      lappend gating [$inst getName]
      set input [$inst findITerm CLK]
    } elseif {[regexp $tree_pattern $master]} {
      set input [$inst findITerm A]
    } else {
      lappend gating [$inst getName]
      return [list $cells $gating ""]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list $cells $gating ""]
    }
  }
  utl::error FLW 997 "The clock path from [$net getName] is longer than 64 cells"
}

# Leaf nets that clock registers, those whose path reaches the port without
# a gating cell first
proc eco::free_clock_leaves {block port} {
  set leaves {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [clock_path $net] cells gating root
    if {$gating eq "" && $root eq $port} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nearest free leaf to a flop, and the length of the branch it needs
proc eco::nearest_leaf {leaves flop} {
  set near [location $flop]
  set best ""
  foreach net $leaves {
    set d [pin_distance $net $near]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net]
    }
  }
  return $best
}

# Source of a reset net through the buffers and inverters of its tree, with
# the number of inversions on the way
proc eco::reset_source {net} {
  variable tree_pattern
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port:[$bterm getName] [expr {$inversions % 2}]]
      }
      return [list net:[$net getName] [expr {$inversions % 2}]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $tree_pattern $master]} {
      return [list [$inst getName]/[[$driver getMTerm] getName] [expr {$inversions % 2}]]
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" 0]
    }
  }
  utl::error FLW 981 "The reset path to [$net getName] is longer than 64 cells"
}

# The stop of the metal-only path: a new sink behind a clock gate would miss
# edges while the gate is closed
proc eco::require_free_clock {flop port} {
  set net [[$flop findITerm CLK] getNet]
  lassign [clock_path $net] cells gating root
  if {$gating ne ""} {
    utl::error FLW 998 "The clock of [$flop getName] passes the gating cells $gating"
  }
  if {$root ne $port} {
    utl::error FLW 988 "The clock of [$flop getName] comes from '$root', not from $port"
  }
  return $cells
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Link of a chain that needs the least new wire to take a new flop, the
# sum of the hops from the link's first flop and to its second. A long hop
# into the new flop needs a free spare buffer within reach of the link's
# first flop, so a link with one is taken where its hops are at most a
# quarter longer than the shortest.
proc eco::nearest_link {block flop chain} {
  variable chains
  variable long_net
  variable buffer_reach
  variable quiet_units
  lassign [location $flop] x y
  set members $chains($chain)
  set links {}
  for {set position 0} {$position + 1 < [llength $members]} {incr position} {
    if {[regexp $quiet_units [lindex $members $position]]} {
      continue
    }
    set from [location [$block findInst [db_name [lindex $members $position]]]]
    lassign $from x0 y0
    lassign [location [$block findInst [db_name [lindex $members [expr {$position + 1}]]]]] x1 y1
    set hops [expr {abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y)}]
    lappend links [list $hops $position $from [expr {abs($x - $x0) + abs($y - $y0)}]]
  }
  set links [lsort -integer -index 0 $links]
  set bound [expr {[lindex $links 0 0] * 5 / 4}]
  foreach link $links {
    lassign $link hops position from hop
    if {$hops > $bound} {
      break
    }
    if {$hop <= $long_net || [buffer_within $from $buffer_reach]} {
      return [list $hops $position]
    }
  }
  lrange [lindex $links 0] 0 1
}

# Distance to the nearest free spare of a type within reach, and the spare,
# without taking it off the free list
proc eco::nearest_free {type near reach} {
  variable free
  set best ""
  foreach inst [dict get $free $type] {
    set d [distance [location $inst] $near]
    if {$d <= $reach && ($best eq "" || $d < [lindex $best 0])} {
      set best [list $d $inst]
    }
  }
  return $best
}

# Whether a free spare buffer lies within reach of a point
proc eco::buffer_within {near reach} {
  expr {[nearest_free buf_8 $near $reach] ne ""}
}

# New flops go to distinct chains among the shortest, so that the chains
# stay within one flop of each other, in the assignment of least new wire.
# More flops than shortest chains take further rounds.
proc eco::assign_chains {block flops candidates} {
  variable chains
  variable by_link
  if {$by_link} {
    set assignment {}
    foreach flop $flops {
      set best {}
      foreach chain $candidates {
        set hops [lindex [nearest_link $block $flop $chain] 0]
        if {$best eq "" || $hops < [lindex $best 0]} {
          set best [list $hops $chain]
        }
      }
      lappend assignment $flop [lindex $best 1]
    }
    return $assignment
  }
  set lengths [dict create]
  foreach chain $candidates {
    dict set lengths $chain [llength $chains($chain)]
  }
  set assignment {}
  while {[llength $flops] > 0} {
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set open [dict keys [dict filter $lengths value $shortest]]
    set cost [dict create]
    foreach flop $flops {
      foreach chain $open {
        dict set cost $flop $chain [lindex [nearest_link $block $flop $chain] 0]
      }
    }
    set round [lrange $flops 0 [expr {[llength $open] - 1}]]
    set best [best_assignment $round $open $cost]
    foreach flop $round chain [lindex $best 1] {
      lappend assignment $flop $chain
      dict incr lengths $chain
    }
    set flops [lrange $flops [llength $round] end]
  }
  return $assignment
}

proc eco::best_assignment {flops open cost} {
  if {[llength $flops] == 0} {
    return [list 0 {}]
  }
  set flop [lindex $flops 0]
  set best {}
  foreach chain $open {
    lassign [best_assignment [lrange $flops 1 end] [lsearch -all -inline -not -exact $open $chain] $cost] rest chosen
    set total [expr {[dict get $cost $flop $chain] + $rest}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total [linsert $chosen 0 $chain]]
    }
  }
  return $best
}

proc eco::join_chain {block flop chain} {
  variable chains
  lassign [nearest_link $block $flop $chain] hops position
  set from [$block findInst [db_name [lindex $chains($chain) $position]]]
  set successor [scan_successor $from]
  if {$successor eq "NULL"} {
    utl::error FLW 983 "The scan path after [$from getName] was not found"
  }
  set source [$successor getNet]
  rewire [$flop findITerm SCD] $source
  rewire $successor [[$flop findITerm Q] getNet]
  set chains($chain) [linsert $chains($chain) [expr {$position + 1}] [$flop getName]]
  list [expr {$position + 1}] [expr {$hops / 1000.0}] [$from getName] $successor
}

# Best move of a flop from one chain into a link of another: of the moves
# whose three new hops (into the flop, out of it, and across its old place)
# are the shortest at their longest, the one that adds the least wire,
# counting the wire that its old link gives back. Chain ends, a quiet
# unit's flops and links that start at one are left alone. Returns the
# longest hop, the wire added, the flop's position and the link's.
proc eco::best_move {block from to} {
  variable chains
  variable quiet_units
  set points [lmap name $chains($from) {location [$block findInst [db_name $name]]}]
  set links {}
  set previous ""
  set index -1
  foreach name $chains($to) {
    set point [location [$block findInst [db_name $name]]]
    if {$previous ne "" && ![regexp $quiet_units $previous_name]} {
      lappend links [list {*}$previous {*}$point [distance $previous $point] $index]
    }
    set previous $point
    set previous_name $name
    incr index
  }
  set best {}
  for {set position 1} {$position + 1 < [llength $points]} {incr position} {
    if {[regexp $quiet_units [lindex $chains($from) $position]]} {
      continue
    }
    lassign [lindex $points [expr {$position - 1}]] px py
    lassign [lindex $points $position] x y
    lassign [lindex $points [expr {$position + 1}]] nx ny
    set bridge [expr {abs($nx - $px) + abs($ny - $py)}]
    if {$best ne "" && $bridge > [lindex $best 0]} {
      continue
    }
    set saved [expr {abs($x - $px) + abs($y - $py) + abs($nx - $x) + abs($ny - $y) - $bridge}]
    foreach link $links {
      lassign $link ax ay bx by span index
      set into [expr {abs($x - $ax) + abs($y - $ay)}]
      if {$best ne "" && $into > [lindex $best 0]} {
        continue
      }
      set out  [expr {abs($bx - $x) + abs($by - $y)}]
      set hop  [expr {max($into, $out, $bridge)}]
      set cost [expr {$into + $out - $span - $saved}]
      if {$best eq "" || $hop < [lindex $best 0] || $hop == [lindex $best 0] && $cost < [lindex $best 1]} {
        set best [list $hop $cost $position $index]
      }
    }
  }
  return $best
}

proc eco::move_flop {block from position to index} {
  variable chains
  set name [lindex $chains($from) $position]
  set flop [$block findInst [db_name $name]]
  set old_successor [scan_successor $flop]
  leave_chain $flop
  set link [$block findInst [db_name [lindex $chains($to) $index]]]
  set successor [scan_successor $link]
  if {$successor eq "NULL"} {
    utl::error FLW 983 "The scan path after [$link getName] was not found"
  }
  rewire [$flop findITerm SCD] [$successor getNet]
  rewire $successor [[$flop findITerm Q] getNet]
  set chains($to) [linsert $chains($to) [expr {$index + 1}] $name]
  list $name [$flop findITerm SCD] $successor $old_successor
}

# While the chains of one clock differ by more than one flop, a flop of a
# longest chain moves to a shortest one, directly or through a third chain
# (one flop into it, and another out of it), whichever way has the
# shortest longest hop. Returns each move, with the scan pins it rewired.
proc eco::transfer_flops {block candidates} {
  variable chains
  set moves {}
  while 1 {
    set lengths [lmap chain $candidates {llength $chains($chain)}]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest <= 1} {
      return $moves
    }
    set best {}
    foreach from $candidates {
      if {[llength $chains($from)] != $longest} {
        continue
      }
      foreach to $candidates {
        if {[llength $chains($to)] != $shortest} {
          continue
        }
        set direct [best_move $block $from $to]
        if {$direct ne "" && ($best eq "" || [lindex $direct 0] < [lindex $best 0])} {
          set best [list [lindex $direct 0] [list [list $from $to]]]
        }
        foreach via $candidates {
          if {$via == $from || $via == $to} {
            continue
          }
          set first  [best_move $block $from $via]
          set second [best_move $block $via $to]
          if {$first eq "" || $second eq ""} {
            continue
          }
          set hop [expr {max([lindex $first 0], [lindex $second 0])}]
          if {$best eq "" || $hop < [lindex $best 0]} {
            set best [list $hop [list [list $from $via] [list $via $to]]]
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 957 "No flop can move from a chain of $longest flops to one of $shortest"
    }
    foreach step [lindex $best 1] {
      lassign $step from to
      lassign [best_move $block $from $to] hop cost position index
      lappend moves [list {*}[move_flop $block $from $position $to $index] $from $to \
        [expr {$cost / 1000.0}] [expr {$hop / 1000.0}]]
    }
  }
}

# Head moves of the table, each checked to start at a chain's first flop
proc eco::move_heads {block} {
  variable heads
  variable chains
  set moved {}
  foreach entry $heads {
    lassign $entry register chain
    set flop [register_inst $register]
    set member [string map {\\ ""} [$flop getName]]
    lassign [chain_of $member] from position
    if {$from eq "" || $position != 0} {
      utl::error FLW 969 "$register is not the first flop of a chain"
    }
    if {![info exists chains($chain)] || $chain == $from} {
      utl::error FLW 995 "$register cannot move from chain $from to chain $chain"
    }
    leave_chain $flop
    set head [$block findInst [db_name [lindex $chains($chain) 0]]]
    rewire [$flop findITerm SCD] [[$head findITerm SCD] getNet]
    rewire [$head findITerm SCD] [[$flop findITerm Q] getNet]
    set chains($chain) [linsert $chains($chain) 0 $member]
    lappend moved [list $register $from $chain [distance [location $flop] [location $head]]]
  }
  return $moved
}

# Register that a chain member holds: a bound spare flop holds its table
# register, any other flop its own
proc eco::member_register {name} {
  variable items
  variable spare_of
  foreach item $items {
    if {[dict get $item kind] eq "flop" && [info exists spare_of([dict get $item name])]
        && [$spare_of([dict get $item name]) getName] eq $name} {
      return [dict get $item register]
    }
  }
  stem $name
}

# A chain must not begin or end on a synchronizer's first stage, whose
# output the crossing check takes as unresolved at a scan port
proc eco::chain_end_faults {} {
  variable chains
  set faults {}
  foreach chain [lsort -integer [array names chains]] {
    foreach end [lsort -unique [list [lindex $chains($chain) 0] [lindex $chains($chain) end]]] {
      set register [member_register $end]
      if {[regexp {\.stage1(\[[0-9]+\])?$} $register]} {
        lappend faults "chain $chain ends on the synchronizer stage $register ($end)"
      }
    }
  }
  return $faults
}

# -----------------------------------------------------------------------------
# Disturbance
# -----------------------------------------------------------------------------

# Every instance, physical cells included, with master, place and status
proc eco::cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco::cell_changes {block start} {
  set now [cell_snapshot $block]
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      lappend added $name
      continue
    }
    set before [dict get $start $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
      lappend resized $name
    }
    if {[lrange $before 1 end] ne [lrange $state 1 end]} {
      lappend moved $name
    }
  }
  foreach name [dict keys $start] {
    if {![dict exists $now $name]} {
      lappend removed $name
    }
  }
  list $added $removed $resized $moved
}
