# -----------------------------------------------------------------------------
# pictures.tcl: routed block and global routing congestion
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(FLOW_OUT)/lef/*.lef] {
  read_lef $lef
}

# The routed picture shows the final DEF. The congestion map needs global
# routes, which a DEF does not hold, so the post-tree DEF is routed again
# with the flow's layers and adjustments.
if {$::env(FLOW_PICTURE) eq "routed"} {
  read_def $::env(FLOW_OUT)/final.def
} else {
  read_def $::env(FLOW_OUT)/grt.def
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach {layer share} $::env(TDA_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -allow_congestion
}

# The display controls work only inside the viewer, so the drawing runs there
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(FLOW_PICTURE) eq "routed"} {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Fills" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing DisplayMin 50
  }

  # About 440 pixels across, to keep the files small
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die dx] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  save_image -resolution [expr {$width / 440}] $::env(FLOW_IMAGES)/$::env(FLOW_PICTURE).png
}
gui::show draw false
