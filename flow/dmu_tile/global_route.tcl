# Detailed routing of the tile crowded M2 (tile-route-1: most of 13,802 first-pass markers were M2
# shorts and end-of-line spacing), while M5 carried 8% of its capacity. Less capacity on M2 and M3 in
# the global route moves wires up. Set here, not in the floorplan, because the placer reads the
# floorplan's adjustment as congestion and would spread cells for it.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M5 0.25
