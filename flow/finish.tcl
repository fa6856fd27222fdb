# -----------------------------------------------------------------------------
# finish.tcl: metal fill, final DEF and netlist
# -----------------------------------------------------------------------------

read_db $::env(FLOW_RESULTS)/5_route.odb

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The notch is the widest of the obstructions that hold the die's northeast corner
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch_x [expr {min($notch_x, [$box xMin])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Filled as two rectangles, the lower band and the arm, so that the notch
# stays empty
proc microns {value} {
  upvar dbu dbu
  expr {double($value) / $dbu}
}
set fill_rules $::env(FLOW_HOME)/platforms/sky130hd/fill.json
set lower [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $notch_y]]
set arm   [list [microns [$core xMin]] [microns $notch_y] [microns $notch_x] [microns [$core yMax]]]
density_fill -rules $fill_rules -area $lower
density_fill -rules $fill_rules -area $arm

# -----------------------------------------------------------------------------
# Supplies and results
# -----------------------------------------------------------------------------

global_connect

set fills 0
foreach fill [$block getFills] {
  incr fills
}
puts "Fill: $fills shapes"

# The notch's blockages and obstructions guide placement and routing only,
# and stay out of the DEF that the GDS is streamed from
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

write_def $::env(FLOW_OUT)/final.def

# Physical cells without logic stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match *__fill_* [$master getName]]
        || [string match *__decap_* [$master getName]] || [string match *__tapvpwrvgnd_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_OUT)/final.v
