# -----------------------------------------------------------------------------
# image.tcl: picture of the placed floorplan
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(FLOW_OUT)/lef/*.lef] {
  read_lef $lef
}
read_def $::env(FLOW_OUT)/placed.def

# Cells, macros, pins and the notch; wiring, grid and taps hidden. The
# display controls work only inside the viewer, so the drawing runs there.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Blockages/Routing" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$width / 800}] $::env(FLOW_IMAGE)
}
gui::show draw_placement false
