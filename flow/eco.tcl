# -----------------------------------------------------------------------------
# eco.tcl: functional ECO on the previous revision's routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] eco_patch.tcl]

set root    $::env(FLOW_ROOT)
set out     $::env(ECO_OUT)
set reports $out/reports
set prefix  $::env(ECO_PREFIX)
file mkdir $reports
set summary [open $reports/eco.rpt w]
proc note {text} {
  puts $::summary $text
  puts $text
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
  foreach lib [glob $root/build/tda/lib/sky130_sram_*.lib] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_START)
source $::env(FLOW_PARASITICS)
set block [ord::get_db_block]
set db    [ord::get_db]
note "ECO $prefix on $::env(ECO_START)"
note "Netlist $::env(ECO_NETLIST)"

# Metal fill of a finished revision is drawn again at the end
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
note "Metal fill shapes removed: $fills"

# Cells of the start, for the disturbance counts
proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__fill_* [$master getName]]
        || [string match *__decap_* [$master getName]] || [string match *__tapvpwrvgnd_* [$master getName]]}
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![physical [$inst getMaster]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# -----------------------------------------------------------------------------
# Timing before the edit
# -----------------------------------------------------------------------------

# Each corner's wires extracted with that corner's rules
proc extract_corners {folder} {
  dict for {corner setting} $::corners {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[lindex $setting 1].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$corner.spef
    read_spef -corner $corner $folder/$corner.spef
  }
}

proc slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "-"
  }
  format %.3f [get_property $path slack]
}
proc timing_table {label} {
  report_checks -path_delay max -corner ss_100C_1v60 -fields {slew cap fanout} -digits 3 > $::reports/setup_$label.rpt
  report_checks -path_delay min -corner ff_n40C_1v95 -digits 3 > $::reports/hold_$label.rpt
  note "Timing $label (functional mode)"
  note [format "  %-14s %10s %10s" Corner "Setup ns" "Hold ns"]
  foreach corner [dict keys $::corners] {
    note [format "  %-14s %10s %10s" $corner [slack $corner max] [slack $corner min]]
  }
}

# Sign-off's parasitics serve only where its layout copy is the start's DEF,
# since read_spef merely warns about nodes that it cannot find. The start is
# extracted here in any case, because the repair of the new nets below must
# not depend on which parasitics the report before the edit was read with.
set ::clock_tree_built 1
read_sdc $root/constraints/tda_func.sdc
set spef_dir $::env(ECO_SPEF_DIR)
set signoff_def [file dirname $spef_dir]/layout/final.def
set signoff_parasitics [expr {[file exists $signoff_def] && ![catch {exec cmp -s $signoff_def $::env(ECO_START_DEF)}]}]
if {$signoff_parasitics} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  note "Parasitics before: sign-off's, $spef_dir"
  timing_table before
}
file mkdir $reports/start
extract_corners $reports/start
if {!$signoff_parasitics} {
  note "Parasitics before: extracted in this run ($spef_dir is missing or of another layout)"
  timing_table before
}

# -----------------------------------------------------------------------------
# Changed endpoints
# -----------------------------------------------------------------------------

expr {srand(1)}
eco::read_functions $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
eco::read_netlist $::env(ECO_NETLIST)
eco::index_database $block
note "Registers compared through a virtual enable or tie: [eco::adapt_registers $block]"
set changed [eco::changed_endpoints $block]
lassign [eco::register_changes] added_registers removed_registers

note "Endpoints whose function changed: [llength $changed]"
foreach endpoint $changed {
  lassign $endpoint target net
  if {[catch {set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"}]} {
    set pin "port [$target getName]"
  }
  note "  $pin"
}
note "Registers added: [llength $added_registers], removed: [llength $removed_registers]"

# -----------------------------------------------------------------------------
# Gate-level edit
# -----------------------------------------------------------------------------

remove_fillers
source $root/flow/route_layers.tcl
global_route -start_incremental

set eco::prefix  $prefix
set eco::work    {}
set eco::touched {}
array set eco::created {cells 0 nets 0 list {} registers {}}
eco::read_chains $::env(ECO_CHAINS)

set new_flops {}
foreach inst $added_registers {
  lappend new_flops [eco::create_register $block $inst] $inst
}
foreach flop $removed_registers {
  eco::leave_chain $flop
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend eco::touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $flop
}

foreach endpoint $changed {
  lassign $endpoint target net
  if {[catch {$target getInst} inst]} {
    lassign [eco::net_location [$target getNet]] x y
    set near [list $x $y]
  } else {
    set near [eco::location $inst]
  }
  lappend eco::work [list $target $net $near]
}
eco::drain $block
eco::sweep $block [lsort -unique $eco::touched]

set new_cells [concat $eco::created(list) $eco::created(registers)]
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend eco::touched [[$iterm getNet] getName]
    }
  }
}
global_connect

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

eco::spread $new_cells

foreach {flop inst} $new_flops {
  lassign [eco::join_clock_and_chain $block $flop $inst] chain position detour
  note "Register $inst joins chain $chain at position $position ($detour um longer)"
}

# Every cell of the start is locked, so legalization moves only new cells
source $root/flow/padding.tcl
proc legalize {} {
  upvar #0 block block start_cells start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# Slew, capacitance and fanout of the nets that the edit made or loaded.
# The synthesized sizes were chosen without wires, and one a221oi_1 drove
# 0.61 ns into a 30 um route. The cells of the start and the nets that the
# edit left alone are held, so that only new cells are sized or buffered.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set edited [dict create]
foreach name $eco::touched {
  dict set edited $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $edited [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Placement estimates read routed slew low on long new branches, so a
# revision may ask for margin (percent) on slew and capacitance
set margin [expr {[info exists ::env(ECO_REPAIR_MARGIN)] && $::env(ECO_REPAIR_MARGIN) ne "" ? $::env(ECO_REPAIR_MARGIN) : 0}]
estimate_parasitics -placement
if {$margin > 0} {
  repair_design -slew_margin $margin -cap_margin $margin
} else {
  repair_design
}
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize

# Buffers of the repair take the revision's prefix like the other new cells
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 && ![physical [$inst getMaster]]} {
    $inst rename ${prefix}_[$inst getName]
    lappend new_cells $inst
  }
}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend eco::touched [[$iterm getNet] getName]
    }
  }
}

# -----------------------------------------------------------------------------
# Disturbance
# -----------------------------------------------------------------------------

proc disturbance {} {
  upvar #0 block block start_cells start_cells
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[physical [$inst getMaster]]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
      lappend removed $name
    }
  }
  list $added $removed $resized $moved
}

proc limits {stage} {
  lassign [disturbance] added removed resized moved
  note [format "Cells after %-10s added %4d, removed %4d, resized %4d, moved %4d" \
    $stage [llength $added] [llength $removed] [llength $resized] [llength $moved]]
  if {[llength $added] > $::env(ECO_MAX_ADDED) || [llength $moved] > $::env(ECO_MAX_MOVED)} {
    note "FAIL: the ECO may add $::env(ECO_MAX_ADDED) cells and move $::env(ECO_MAX_MOVED)"
    close $::summary
    exit 1
  }
  list $added $removed $resized $moved
}
lassign [limits placement] added removed resized moved
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend eco::touched [[$iterm getNet] getName]
    }
  }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The wires of every net whose pins changed or moved are taken off, so that
# both routers treat it as new
set rerouted {}
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Diodes only where the new routes break the antenna rule
if {[check_antennas -report_file $reports/antennas.log] > 0} {
  repair_antennas $::env(TDA_ANTENNA_DIODE) -iterations 5 -ratio_margin 30
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $reports/antennas.log
}
set handle [open $reports/route_drc.rpt]
note "Router violations: [regexp -all {violation type} [read $handle]]"
close $handle
filler_placement $::env(FILL_CELLS)
check_placement

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Drawn as two rectangles, the lower band and the arm, so that the notch
# stays empty
set dbu  [[$db getTech] getDbUnitsPerMicron]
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
proc microns {value} {
  expr {double($value) / $::dbu}
}
set fill_rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
density_fill -rules $fill_rules -area [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $notch_y]]
density_fill -rules $fill_rules -area [list [microns [$core xMin]] [microns $notch_y] [microns $notch_x] [microns [$core yMax]]]
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

lassign [limits routing] added removed resized moved
note "Added cells"
foreach name $added {
  note "  $name [[[$block findInst $name] getMaster] getName]"
}
note "Removed cells"
foreach name $removed {
  note "  $name [lindex [dict get $start_cells $name] 0]"
}
note "Resized cells"
foreach name $resized {
  note "  $name [lindex [dict get $start_cells $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
note "Moved cells"
foreach name $moved {
  note "  $name"
}

extract_corners $reports
note "Parasitics after: extracted in this run"
timing_table after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_after.rpt

# A new flop loads a clock leaf and a reset net, so hold and removal in both
# modes must still be met before the revision is written
set hold_misses {}
foreach mode {func shift} {
  read_sdc $root/constraints/tda_$mode.sdc
  foreach corner [dict keys $corners] {
    set value [slack $corner min]
    if {$value ne "-" && $value < 0} {
      lappend hold_misses "$mode $corner $value ns"
      report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $reports/hold_${mode}_$corner.rpt
    }
  }
}
if {$hold_misses ne ""} {
  note "FAIL: hold after the edit: [join $hold_misses {, }]"
  close $summary
  exit 1
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

eco::write_chains $out/scan_chains.txt "# Scan chains of tda after the ECO $prefix, written by flow/eco.tcl"
write_db $out/final.odb

# The notch's blockages and obstructions guide placement and routing only,
# and stay out of the DEF that the GDS is streamed from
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
    if {[physical $master] || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend cells_without_logic [$master getName]
    }
  }
}
write_verilog -remove_cells $cells_without_logic $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
close $summary
