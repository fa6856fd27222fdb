# -----------------------------------------------------------------------------
# eco_patch.tcl: gate-level patch of a routed database
# -----------------------------------------------------------------------------

# The patch compares the new synthesized netlist with the database by the
# values that both give on the same random words at their registers, ports
# and macro outputs. An endpoint whose value differs is rewired, and the new
# netlist's cone behind it is copied down to database nets that are proved
# to carry the same function. An endpoint whose change no random word shows
# would be missed, so the equivalence check of the patched netlist with the
# new RTL stays the proof of the whole edit.

namespace eval eco {
  variable width 512
  variable mask  [expr {(1 << 512) - 1}]
  variable assignment {}
  variable proof_leaves 14
  variable clock_pins {CLK CLK_N clk0 clk1}
  variable tie_span 50
  variable apart_cost 300
  variable leaf_sinks 8
  variable virtual_pins
}

# -----------------------------------------------------------------------------
# Cell functions from Liberty
# -----------------------------------------------------------------------------

# Output functions become Tcl expressions over the array v, one per pin
proc eco::read_functions {liberty} {
  variable function
  set handle [open $liberty]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell \("?([^")]+)"?\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin \("?([^")]+)"?\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*function : "([^"]*)"} $line -> text]} {
      regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)} text
      set function($cell,$pin) [string map {! ~} $text]
    }
  }
  close $handle
}

proc eco::kind {master_name} {
  if {[string match sky130_sram* $master_name]} {
    return macro
  }
  if {[regexp {__(s?e?df[a-z]+|dl[rx][a-z]+|s?dlclkp)_[0-9]+$} $master_name]} {
    return sequential
  }
  if {[regexp {__conb_} $master_name]} {
    return tie
  }
  return logic
}

# Register name without the mapped cell's suffix, so that a register keeps
# its key when synthesis maps it to another flop
proc eco::stem {name} {
  set name [string map {\\ ""} $name]
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  return $name
}

proc eco::is_output {master_name pin} {
  variable directions
  if {![info exists directions($master_name,$pin)]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 970 "The library has no cell $master_name"
    }
    foreach mterm [$master getMTerms] {
      set directions($master_name,[$mterm getName]) [expr {[$mterm getIoType] eq "OUTPUT"}]
    }
    if {![info exists directions($master_name,$pin)]} {
      utl::error FLW 971 "$master_name has no pin $pin"
    }
  }
  return $directions($master_name,$pin)
}

# -----------------------------------------------------------------------------
# New netlist
# -----------------------------------------------------------------------------

# A flat structural netlist: one instance per statement, named connections,
# buses as concatenations with the most significant bit first
proc eco::read_netlist {file} {
  variable new
  array unset new
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {\\(\S+)\s} $text {\1 } text

  set new(insts) {}
  set new(inputs) {}
  set new(outputs) {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      if {$high eq ""} {
        lappend new(${direction}s) $name
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          lappend new(${direction}s) "$name\[$bit\]"
        }
      }
      continue
    }
    if {[regexp {^assign\s} $statement]} {
      utl::error FLW 972 "The netlist holds an assignment, which the patch does not read: $statement"
    }
    if {![regexp {^(sky130\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    set pins {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(([^\)]*)\)} $body] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set bits [lreverse [regexp -all -inline {[^\s\{\},]+} $value]]
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          lappend pins "$pin\[$bit\]" [lindex $bits $bit]
        }
      } elseif {$value ne ""} {
        lappend pins $pin $value
      }
    }
    lappend new(insts) $name
    set new(master,$name) $master
    set new(pins,$name) $pins
    foreach {pin net} $pins {
      if {[is_output $master $pin]} {
        set new(driver,$net) [list $name $pin]
      } else {
        lappend new(loads,$net) [list $name $pin]
      }
    }
  }
  foreach port $new(inputs) {
    set new(driver,$port) [list port $port]
  }
}

# -----------------------------------------------------------------------------
# Values
# -----------------------------------------------------------------------------

# A leaf's word is drawn once and shared by both designs. A quarter of its
# bits are uniform, a quarter follow a density drawn for each bit position,
# and half keep the bits of a bus above a cutoff at zero, so that small
# numbers and near ties also occur. scan_en is held low, as in functional
# operation, which the new netlist alone knows.
proc eco::leaf {key} {
  variable leaves
  variable width
  variable assignment
  if {[dict size $assignment] > 0} {
    return [dict get $assignment $key]
  }
  if {[info exists leaves($key)]} {
    return $leaves($key)
  }
  if {$key eq "P:scan_en"} {
    return [set leaves($key) 0]
  }
  variable densities
  variable cutoffs
  if {![info exists densities]} {
    set densities {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend densities [lindex {0.02 0.1 0.3 0.7 0.9 0.98} [expr {int(rand() * 6)}]]
    }
  }
  set index 0
  set bus $key
  regexp {^(.*)\[(\d+)\](:[^:]*)?$} $key -> bus index
  if {![info exists cutoffs($bus)]} {
    set cutoffs($bus) {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend cutoffs($bus) [expr {int(rand() * 33)}]
    }
  }
  set word 0
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$bit < $width / 4} {
      set one [expr {rand() < 0.5}]
    } elseif {$bit < $width / 2} {
      set one [expr {rand() < [lindex $densities $bit]}]
    } else {
      set one [expr {$index <= [lindex $cutoffs($bus) $bit] && rand() < 0.5}]
    }
    set word [expr {$word | ($one << $bit)}]
  }
  return [set leaves($key) $word]
}

# Leaf key of a register, macro or port output
proc eco::leaf_key {master_name inst_name pin} {
  if {$inst_name eq "port"} {
    return "P:$pin"
  }
  if {[kind $master_name] eq "macro"} {
    return "M:[stem $inst_name]:$pin"
  }
  return "S:[stem $inst_name]:[expr {$pin eq "Q_N" ? "Q" : $pin}]"
}

# Value of a cell output from its master, name and input values
proc eco::cell_value {master_name inst_name pin inputs} {
  variable function
  variable mask
  switch [kind $master_name] {
    macro - sequential {
      set value [leaf [leaf_key $master_name $inst_name $pin]]
      return [expr {$pin eq "Q_N" ? ~$value & $mask : $value}]
    }
    tie {
      return [expr {$pin eq "HI" ? $mask : 0}]
    }
  }
  if {![info exists function($master_name,$pin)]} {
    utl::error FLW 973 "No Liberty function for $master_name/$pin"
  }
  array set v $inputs
  return [expr "($function($master_name,$pin)) & \$eco::mask"]
}

# Cone of a net in either design: the driver's master, name and pin, and
# its input pins with their nets
proc eco::new_driver {net} {
  variable new
  if {![info exists new(driver,$net)]} {
    return {}
  }
  lassign $new(driver,$net) inst pin
  if {$inst eq "port"} {
    return [list port port $pin {}]
  }
  set master $new(master,$inst)
  set inputs {}
  foreach {input input_net} $new(pins,$inst) {
    if {![is_output $master $input]} {
      lappend inputs $input $input_net
    }
  }
  list $master $inst $pin $inputs
}

proc eco::db_driver {name} {
  set net [[ord::get_db_block] findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port port [$bterm getName] {}]
      }
    }
    return {}
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  list [[$inst getMaster] getName] [$inst getName] [[$driver getMTerm] getName] $inputs
}

# Value of a net of either design (new or db), memoized in the array memo
proc eco::evaluate {design net memo} {
  upvar #0 $memo values
  if {[info exists values($net)]} {
    return $values($net)
  }
  set driver [${design}_driver $net]
  if {$driver eq ""} {
    return [set values($net) 0]
  }
  lassign $driver master inst pin inputs
  if {$master eq "port"} {
    return [set values($net) [leaf "P:$pin"]]
  }
  set input_values {}
  if {[kind $master] eq "logic"} {
    foreach {input input_net} $inputs {
      lappend input_values $input [evaluate $design $input_net $memo]
    }
  }
  return [set values($net) [cell_value $master $inst $pin $input_values]]
}

proc eco::new_value {net} {
  evaluate new $net eco::new_values
}

# The database's nets are keyed by name
proc eco::db_value {net} {
  evaluate db [$net getName] eco::db_values
}

# Leaves of a net's cone, or nothing once there are more than the limit
proc eco::support {design net limit} {
  set keys [dict create]
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [${design}_driver $net]
    if {$driver eq ""} {
      continue
    }
    lassign $driver master inst pin inputs
    if {$master eq "port" || [kind $master] in {sequential macro}} {
      dict set keys [leaf_key $master $inst $pin] 1
      if {[dict size $keys] > $limit} {
        return {}
      }
    } elseif {[kind $master] eq "logic"} {
      foreach {input input_net} $inputs {
        lappend stack $input_net
      }
    }
  }
  dict keys $keys
}

# Exact comparison of a netlist net and a database net over every value of
# their leaves, where these are few enough
proc eco::proven_equal {net db_net} {
  variable proof_leaves
  variable assignment
  variable mask
  set keys [support new $net $proof_leaves]
  if {$keys eq ""} {
    return 0
  }
  set db_keys [support db [$db_net getName] $proof_leaves]
  if {$db_keys eq ""} {
    return 0
  }
  set keys [lsort -unique [concat $keys $db_keys]]
  if {[llength $keys] > $proof_leaves} {
    return 0
  }
  set rows [expr {1 << [llength $keys]}]
  set assignment [dict create]
  set column 0
  foreach key $keys {
    set period [expr {1 << $column}]
    set pattern [string repeat "[string repeat 1 $period][string repeat 0 $period]" [expr {$rows / (2 * $period)}]]
    dict set assignment $key [expr "0b$pattern"]
    incr column
  }
  set saved_mask $mask
  set mask [expr {(1 << $rows) - 1}]
  array unset ::eco::proof_new
  array unset ::eco::proof_db
  set equal [expr {[evaluate new $net ::eco::proof_new] == [evaluate db [$db_net getName] ::eco::proof_db]}]
  set mask $saved_mask
  set assignment [dict create]
  return $equal
}

# -----------------------------------------------------------------------------
# Database index
# -----------------------------------------------------------------------------

proc eco::index_database {block} {
  variable registers
  variable by_value
  array unset registers
  array unset by_value
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[kind $master] in {sequential macro}} {
      set key [stem [$inst getName]]
      if {[info exists registers($key)]} {
        utl::error FLW 974 "Two cells of the database share the register name $key"
      }
      set registers($key) $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
      continue
    }
    lappend by_value([db_value $net]) $net
  }
}

proc eco::location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::net_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [location [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {0 0}
}

# Database net of the same value whose driver lies nearest, taken only where
# the two are proved equal over all values of their leaves. Random words
# alone once matched parts of an old comparator that differ near ties.
proc eco::match {net near} {
  variable by_value
  set value [new_value $net]
  if {![info exists by_value($value)]} {
    return NULL
  }
  set candidates {}
  foreach db_net $by_value($value) {
    lassign [net_location $db_net] x y
    lappend candidates [list [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}] $db_net]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set db_net [lindex $candidate 1]
    if {[proven_equal $net $db_net]} {
      return $db_net
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

# Registers that synthesis now maps to a cell of other pins than the
# database's. An enable flop over a plain one is compared through a virtual
# mux of its own output, so that the database's enable logic stands. A reset
# or set pin that the new cell lacks is compared with a virtual tie, one for
# each square of tie_span um, which becomes a tie cell if the pin must change.
proc eco::adapt_registers {block} {
  variable new
  variable registers
  variable virtual_pins
  variable tie_span
  array unset virtual_pins
  set span [expr {$tie_span * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set adapted 0
  foreach inst $new(insts) {
    set master $new(master,$inst)
    if {[kind $master] ne "sequential" || ![info exists registers([stem $inst])]} {
      continue
    }
    set db_inst $registers([stem $inst])
    set pins [dict create {*}$new(pins,$inst)]
    set changed 0
    if {[dict exists $pins DE] && [$db_inst findITerm DE] eq "NULL"} {
      set next "$inst/eco_next"
      set mux "$inst/eco_enable"
      set new(master,$mux) sky130_fd_sc_hd__mux2_1
      set new(pins,$mux) [list A0 [dict get $pins Q] A1 [dict get $pins D] S [dict get $pins DE] X $next]
      set new(driver,$next) [list $mux X]
      dict set pins D $next
      dict unset pins DE
      set changed 1
    }
    foreach {pin inactive} {RESET_B HI SET_B HI} {
      set iterm [$db_inst findITerm $pin]
      if {[dict exists $pins $pin] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [location $db_inst] x y
      set square "[expr {$x / $span}]_[expr {$y / $span}]"
      set tie "eco_tie_$square"
      set net "eco_tie_${square}_$inactive"
      set new(master,$tie) sky130_fd_sc_hd__conb_1
      set new(pins,$tie) [list $inactive $net]
      set new(driver,$net) [list $tie $inactive]
      lappend virtual_pins($inst) $pin $net
      set changed 1
    }
    if {$changed} {
      set new(pins,$inst) $pins
      incr adapted
    }
  }
  return $adapted
}

# Data inputs of registers, clock gates and macros, and output ports, whose
# value differs between the netlist and the database
proc eco::changed_endpoints {block} {
  variable new
  variable registers
  variable clock_pins
  variable virtual_pins
  set changed {}
  foreach inst $new(insts) {
    set master $new(master,$inst)
    if {[kind $master] ni {sequential macro}} {
      continue
    }
    set key [stem $inst]
    if {![info exists registers($key)]} {
      continue
    }
    set db_inst $registers($key)
    set extra [expr {[info exists virtual_pins($inst)] ? $virtual_pins($inst) : {}}]
    foreach {pin net} [concat $new(pins,$inst) $extra] {
      if {$pin ni $extra && ([is_output $master $pin] || $pin in $clock_pins)} {
        continue
      }
      set iterm [$db_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 975 "[$db_inst getName] has no pin $pin, which the netlist's $master has"
      }
      set db_net [$iterm getNet]
      set old [expr {$db_net eq "NULL" ? 0 : [db_value $db_net]}]
      if {[new_value $net] != $old} {
        lappend changed [list $iterm $net]
      }
    }
  }
  foreach port $new(outputs) {
    set bterm [find_port $block $port]
    if {[string match scan_out* $port]} {
      continue
    }
    if {[new_value $port] != [db_value [$bterm getNet]]} {
      lappend changed [list $bterm $port]
    }
  }
  return $changed
}

proc eco::find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [db_name $name]]
  }
  if {$bterm eq "NULL"} {
    utl::error FLW 976 "The database has no port $name"
  }
  return $bterm
}

# Registers of the netlist that the database lacks, and the reverse
proc eco::register_changes {} {
  variable new
  variable registers
  set added {}
  set kept {}
  foreach inst $new(insts) {
    if {[kind $new(master,$inst)] eq "sequential"} {
      set key [stem $inst]
      lappend kept $key
      if {![info exists registers($key)]} {
        lappend added $inst
      }
    }
  }
  set removed {}
  foreach key [array names registers] {
    if {[kind [[$registers($key) getMaster] getName]] eq "sequential" && $key ni $kept} {
      lappend removed $registers($key)
    }
  }
  list $added $removed
}

# -----------------------------------------------------------------------------
# Copy of the cones
# -----------------------------------------------------------------------------

# Database escapes of a name of the netlist
proc eco::db_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc eco::scan_twin {master_name} {
  if {![regsub {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name {sky130_fd_sc_hd__s\1} twin]} {
    utl::error FLW 977 "$master_name has no scan flop"
  }
  return $twin
}

# Database net of a netlist net: a net of the same value, a register's
# output, or the output of a new cell whose inputs wait on the work list
proc eco::map_net {block net near} {
  variable new
  variable mapped
  variable registers
  variable work
  variable created
  variable prefix
  variable pending
  if {[info exists mapped($net)]} {
    return $mapped($net)
  }

  # Second output of a cell copied for its first one
  if {[info exists pending($net)]} {
    lassign $pending($net) cell pin
    set output [odb::dbNet_create $block "${prefix}_net_[incr created(nets)]"]
    [$cell findITerm $pin] connect $output
    return [set mapped($net) $output]
  }

  set match [match $net $near]
  if {$match ne "NULL"} {
    return [set mapped($net) $match]
  }
  if {![info exists new(driver,$net)]} {
    utl::error FLW 978 "Net $net of the netlist has no driver"
  }
  lassign $new(driver,$net) inst pin
  if {$inst eq "port"} {
    return [set mapped($net) [[find_port $block $pin] getNet]]
  }
  set master $new(master,$inst)
  set kind [kind $master]
  if {$kind in {sequential macro}} {
    set key [stem $inst]
    if {![info exists registers($key)]} {
      utl::error FLW 979 "Register $key is neither in the database nor created"
    }
    set iterm [$registers($key) findITerm $pin]
    set db_net [$iterm getNet]
    if {$db_net eq "NULL"} {
      set db_net [odb::dbNet_create $block "${prefix}_net_[incr created(nets)]"]
      $iterm connect $db_net
    }
    return [set mapped($net) $db_net]
  }

  set index [incr created(cells)]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${prefix}_cell_$index"]
  set output [odb::dbNet_create $block "${prefix}_net_[incr created(nets)]"]
  [$cell findITerm $pin] connect $output
  $cell setLocation {*}$near
  lappend created(list) $cell
  set mapped($net) $output
  foreach {input input_net} $new(pins,$inst) {
    if {$input eq $pin} {
      continue
    }
    if {[is_output $master $input]} {
      set pending($input_net) [list $cell $input]
    } else {
      lappend work [list [$cell findITerm $input] $input_net $near]
    }
  }
  return $output
}

# Nearest register of the database behind a netlist register's data input,
# found breadth first through logic and through registers yet to be created
proc eco::data_source {inst} {
  variable new
  variable registers
  variable clock_pins
  set queue {}
  foreach {pin net} $new(pins,$inst) {
    if {![is_output $new(master,$inst) $pin] && $pin ni $clock_pins && $pin ni {RESET_B SET_B}} {
      lappend queue $net
    }
  }
  set seen [dict create]
  for {set step 0} {$step < 64 && [llength $queue] > 0} {incr step} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net] || ![info exists new(driver,$net)]} {
      continue
    }
    dict set seen $net 1
    lassign $new(driver,$net) driver pin
    if {$driver eq "port"} {
      continue
    }
    set master $new(master,$driver)
    if {[kind $master] in {sequential macro} && [info exists registers([stem $driver])]} {
      set found $registers([stem $driver])
      if {[$found getPlacementStatus] ne "NONE"} {
        return $found
      }
    }
    foreach {input input_net} $new(pins,$driver) {
      if {![is_output $master $input] && $input ni $clock_pins && $input ni {RESET_B SET_B}} {
        lappend queue $input_net
      }
    }
  }
  return ""
}

# New registers are scan flops, joined to a clock leaf and a chain later
proc eco::create_register {block inst} {
  variable new
  variable registers
  variable work
  variable created
  variable clock_pins
  set master [scan_twin $new(master,$inst)]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $inst]]
  set registers([stem $inst]) $flop
  lappend created(registers) $flop

  # The flop starts at the register of the database that its data comes
  # from, so that its pins map to nets of that neighbourhood. From the
  # origin, the nearest reset net was the ring reset synchronizer's at the
  # die's west edge, and the new flops settled 600 um from their logic.
  set source [data_source $inst]
  if {$source ne ""} {
    $flop setLocation {*}[location $source]
  }
  foreach {pin net} $new(pins,$inst) {
    if {[is_output $new(master,$inst) $pin] || $pin in $clock_pins} {
      continue
    }
    lappend work [list [$flop findITerm $pin] $net {0 0}]
  }
  return $flop
}

proc eco::connect {target net} {
  variable touched
  set old [$target getNet]
  if {$old ne "NULL"} {
    $target disconnect
    lappend touched [$old getName]
  }
  $target connect $net
  lappend touched [$net getName]
}

# Work list of pins and the netlist nets they must carry
proc eco::drain {block} {
  variable work
  while {[llength $work] > 0} {
    set work [lassign $work entry]
    lassign $entry target net near
    if {$near eq {0 0}} {
      set near [location [$target getInst]]
    }
    connect $target [map_net $block $net $near]
  }
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

# A net without loads (antenna diodes aside) loses its driving gate, and the
# sweep goes on through that gate's inputs. Registers, macros and ports stay.
proc eco::sweep {block names} {
  set queue $names
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set gate [$driver getInst]
      if {[kind [[$gate getMaster] getName]] ni {logic tie}} {
        continue
      }
      set outputs 0
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          incr outputs
        }
      }
      if {$outputs > 0} {
        continue
      }
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $gate
    }
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Placement estimate
# -----------------------------------------------------------------------------

# Each new cell goes to the mean place of the cells it is wired to, new ones
# at their last estimate, so that legalization starts beside the loads
proc eco::spread {cells} {
  for {set round 0} {$round < 20} {incr round} {
    foreach cell $cells {
      set count 0
      set sum_x 0
      set sum_y 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst ne $cell} {
            lassign [location $inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [net_location $net] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count > 0} {
        $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      }
    }
  }
  foreach cell $cells {
    $cell setPlacementStatus PLACED
  }
}

# -----------------------------------------------------------------------------
# Clock leaves and scan chains
# -----------------------------------------------------------------------------

proc eco::read_chains {file} {
  variable chains
  array unset chains
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
      lappend chains($chain) $name
    }
  }
  close $handle
}

proc eco::write_chains {file header} {
  variable chains
  set handle [open $file w]
  puts $handle $header
  puts $handle "# chain position instance (position 0 follows scan_in, the last drives scan_out)"
  foreach chain [lsort -integer [array names chains]] {
    set position 0
    foreach name $chains($chain) {
      puts $handle "$chain $position $name"
      incr position
    }
  }
  close $handle
}

proc eco::chain_of {name} {
  variable chains
  foreach chain [array names chains] {
    set position [lsearch -exact $chains($chain) $name]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
  return {}
}

# Scan pin that the scan path from a flop's output reaches, through buffers
# and inverter pairs of repair, or the AND gate ahead of scan_out
proc eco::scan_successor {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || [string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        return $iterm
      }
      if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

# A new flop takes the clock leaf net and scan enable net of the nearest
# register that the netlist clocks from the same net, and enters the chain
# link of that clock that it lengthens least, on one of its shortest chains
proc eco::join_clock_and_chain {block flop inst} {
  variable new
  variable registers
  variable chains
  set clock_net [dict get $new(pins,$inst) CLK]
  lassign [location $flop] x y

  # A leaf of few sinks has a weak or distant driver, whose delay the new
  # sink moves for every register on it, so the nearest register on a leaf
  # of at least leaf_sinks sinks is the sibling where there is one
  variable leaf_sinks
  set sibling NULL
  set best {}
  foreach load $new(loads,$clock_net) {
    set key [stem [lindex $load 0]]
    if {![info exists registers($key)] || $registers($key) eq $flop} {
      continue
    }
    set other $registers($key)
    if {[$other findITerm SCD] eq "NULL" || [$other findITerm CLK] eq "NULL" || [[$other findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set small [expr {[llength [[[$other findITerm CLK] getNet] getITerms]] < $leaf_sinks + 1}]
    lassign [location $other] u v
    set cost [list $small [expr {abs($u - $x) + abs($v - $y)}]]
    if {$sibling eq "NULL" || [lindex $cost 0] < [lindex $best 0]
        || [lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1]} {
      set sibling $other
      set best $cost
    }
  }
  if {$sibling eq "NULL"} {
    utl::error FLW 981 "No register of the database shares the clock of $inst"
  }
  connect [$flop findITerm CLK] [[$sibling findITerm CLK] getNet]
  connect [$flop findITerm SCE] [[$sibling findITerm SCE] getNet]

  set home [chain_of [string map {\\ ""} [$sibling getName]]]
  if {$home eq ""} {
    utl::error FLW 982 "[$sibling getName] is on no scan chain"
  }
  set ring [expr {[lindex $home 0] == [lindex [lsort -integer [array names chains]] end]}]
  set candidates {}
  foreach chain [array names chains] {
    set last [expr {$chain == [lindex [lsort -integer [array names chains]] end]}]
    if {$last == $ring} {
      lappend candidates $chain
    }
  }
  set shortest [lindex [lsort -integer [lmap chain $candidates {llength $chains($chain)}]] 0]

  # Chains keep the flops of one clock gate together, so a link between two
  # flops of the new flop's own clock costs apart_cost um less than another
  variable apart_cost
  set penalty [expr {$apart_cost * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set same_clock [dict create]
  foreach load $new(loads,$clock_net) {
    dict set same_clock [stem [lindex $load 0]] 1
  }
  set choice {}
  foreach chain $candidates {
    if {[llength $chains($chain)] != $shortest} {
      continue
    }
    set members $chains($chain)
    for {set position 0} {$position + 1 < [llength $members]} {incr position} {
      set first  [lindex $members $position]
      set second [lindex $members [expr {$position + 1}]]
      set apart  [expr {!([dict exists $same_clock [stem $first]] && [dict exists $same_clock [stem $second]])}]
      set from [$block findInst [db_name $first]]
      set to   [$block findInst [db_name $second]]
      lassign [location $from] x0 y0
      lassign [location $to] x1 y1
      set detour [expr {abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y) - abs($x1 - $x0) - abs($y1 - $y0)}]
      set cost [expr {$detour + $apart * $penalty}]
      if {$choice eq "" || $cost < [lindex $choice 4]} {
        set choice [list $chain $position $detour $from $cost]
      }
    }
  }
  lassign $choice chain position detour from
  set successor [scan_successor $from]
  if {$successor eq "NULL"} {
    utl::error FLW 983 "The scan path after [$from getName] was not found"
  }
  set output [[$flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[string map {\\ ""} [$flop getName]]_q"]
    [$flop findITerm Q] connect $output
  }
  connect [$flop findITerm SCD] [$successor getNet]
  connect $successor $output
  set chains($chain) [linsert $chains($chain) [expr {$position + 1}] [string map {\\ ""} [$flop getName]]]
  return [list $chain [expr {$position + 1}] [expr {$detour / 1000.0}]]
}

# A removed flop's scan successor takes the flop's own scan input
proc eco::leave_chain {flop} {
  variable chains
  set name [string map {\\ ""} [$flop getName]]
  set home [chain_of $name]
  if {$home eq ""} {
    utl::error FLW 984 "$name is on no scan chain"
  }
  set successor [scan_successor $flop]
  if {$successor eq "NULL"} {
    utl::error FLW 983 "The scan path after $name was not found"
  }
  connect $successor [[$flop findITerm SCD] getNet]
  lassign $home chain position
  set chains($chain) [lreplace $chains($chain) $position $position]
}
