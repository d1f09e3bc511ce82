# The first detailed pass of the top left 15,163 of its 29,574 markers on M2 (top-route-1), as on the
# tile before its adjustments. Less capacity on M2 and M3 in the global route moves wires up. Set here,
# not in the floorplan, because the placer reads the floorplan's adjustment as congestion.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.25
