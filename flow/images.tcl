# ============================================================================
# images.tcl    Placement and congestion pictures of a stage
# ============================================================================

read_db $::env(INPUT)

set die  [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 700 $::env(IMAGES)_placement.png

# RUDY needs no routing, so it gives the congestion picture at placement.
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $area -width 700 $::env(IMAGES)_congestion.png

exit
