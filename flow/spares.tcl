# -----------------------------------------------------------------------------
# spares.tcl: spare cell clusters placed before legalization
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# The flow sources hooks inside a procedure, and the procedures below share these
global registers sites

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# Cells of one cluster, by type and count, and the greatest distance from a
# register to the centre of its nearest cluster
set mix   $::env(TDA_SPARE_MIX)
set reach [expr {$::env(TDA_SPARE_REACH) * $dbu}]
set tie   [$db findMaster $::env(TDA_TIE_CELL)]

# Clusters are sited at most this far from a register, so that legalization
# and the cluster's own width stay within the reach
set aim [expr {0.9 * $reach}]

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {__(s?e?df[a-z]+|dl[rx][a-z]+)_[0-9]+$} [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] {*}[$inst getLocation]]
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 980 "No registers found for the spare plan"
}

proc distance {x1 y1 x2 y2} {
  expr {hypot($x1 - $x2, $y1 - $y2)}
}

# The register nearest to a point, so that a cluster lands in the cell rows
# and never on a macro or in the notch
proc nearest_register {x y} {
  set best ""
  set least Inf
  foreach register $::registers {
    lassign $register name rx ry
    set d [distance $x $y $rx $ry]
    if {$d < $least} {
      set least $d
      set best [list $rx $ry]
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------

# One cluster at the centre of each unit that late changes are likely to
# touch: the ring and status logic, the descriptor unit and its lanes, each
# event queue and each bank port
set units {
  ring          {^u_ring\.}
  status        {^u_status\.}
  descriptor    {^u_descriptor\.(?!g_two_lanes)}
  lane0         {^u_descriptor\.g_two_lanes\.g_lane\\?\[0}
  lane1         {^u_descriptor\.g_two_lanes\.g_lane\\?\[1}
  desc_out      {^u_desc_out\.}
  front_queue   {^u_front_queue\.}
  rear_queue    {^u_rear_queue\.}
  front_lbp     {^u_front_port_lbp\.}
  front_p0      {^u_front_port_p0\.}
  front_p90     {^u_front_port_p90\.}
  rear_lbp      {^u_rear_port_lbp\.}
  rear_p0       {^u_rear_port_p0\.}
  rear_p90      {^u_rear_port_p90\.}
}

set sites {}
foreach {unit pattern} $units {
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name x y
    if {[regexp $pattern $name]} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 981 "Spare plan: no register matches unit $unit"
  }
  set site [nearest_register [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend sites [list $unit {*}$site]
}

# Then cover the rest: the register farthest from every cluster gets a new
# cluster at the centre of the uncovered registers around it
proc farthest {} {
  set worst ""
  set most -1
  foreach register $::registers {
    lassign $register name x y
    set least Inf
    foreach site $::sites {
      set least [expr {min($least, [distance $x $y [lindex $site 1] [lindex $site 2]])}]
    }
    if {$least > $most} {
      set most $least
      set worst [list $x $y]
    }
  }
  list {*}$worst $most
}

for {set round 0} {$round < 200} {incr round} {
  lassign [farthest] fx fy most
  if {$most <= $aim} {
    break
  }
  set xs {}
  set ys {}
  foreach register $registers {
    lassign $register name x y
    if {[distance $x $y $fx $fy] <= $aim} {
      lappend xs $x
      lappend ys $y
    }
  }
  set site [nearest_register [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                             [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  if {[distance {*}$site $fx $fy] > $aim} {
    set site [list $fx $fy]
  }
  lappend sites [list cover[llength $sites] {*}$site]
}
lassign [farthest] fx fy most
if {$most > $aim} {
  utl::error FLW 982 "Spare plan: a register lies [expr {$most / $dbu}] um from every cluster"
}

# The settings state the cluster count that the placed check holds the layout
# to, so a new netlist or floorplan that needs another count stops here
if {[llength $sites] != $::env(TDA_SPARE_CLUSTERS)} {
  utl::error FLW 986 "Spare plan: [llength $sites] clusters are needed, TDA_SPARE_CLUSTERS gives $::env(TDA_SPARE_CLUSTERS)"
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Cells stand side by side in two rows about the site, and legalization moves them into
# free sites nearby. Every input goes to the cluster's tie low output and
# every output stays open.
set row_height 2720
set cluster 0
file mkdir $::env(TDA_OUT)/reports
set report [open $::env(TDA_OUT)/reports/spares.rpt w]
puts $report [format "%-8s %-14s %10s %10s" Cluster Unit "X um" "Y um"]

foreach site $sites {
  lassign $site unit x y
  set prefix [format "spare_%02d" $cluster]

  set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie_inst findITerm LO] connect $low

  set cells [list $tie_inst]
  set index 0
  foreach {type count} $mix {
    set master [$db findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} {
      utl::error FLW 983 "Spare plan: no cell sky130_fd_sc_hd__$type"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master [format "%s_%02d" $prefix $index]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend cells $inst
      incr index
    }
  }

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set left  [expr {$x - $width / 4}]
  set right $left
  set row   0
  foreach inst $cells {
    if {$row == 0 && $right - $left > $width / 2} {
      set row 1
      set right $left
    }
    $inst setLocation $right [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr right [[$inst getMaster] getWidth]
  }
  $low setDoNotTouch 1

  puts $report [format "%-8s %-14s %10.1f %10.1f" $prefix $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr cluster
}
puts $report "Clusters $cluster, spare cells [expr {$cluster * ([tcl::mathop::+ {*}[dict values $mix]])}], farthest register [format %.1f [expr {$most / $dbu}]] um from a site"
close $report
global_connect
utl::info FLW 984 "Spare plan: $cluster clusters"
