# Picture of the global-routing congestion on the repaired global routes
set build $::env(BUILD)
read_db $build/route_global.odb
source flow/setup.tcl

# The router's usage is not kept in the database, so the routes are made again with the
# routing stage's adjustments.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::fit
save_image -resolution 0.1 $build/route_congestion.png
exit
