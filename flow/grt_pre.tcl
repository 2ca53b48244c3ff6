# Global routing capacity. After the first pass of detailed routing in run r05,
# M2 held three quarters of the 41,696 violations (end-of-line keep-out,
# shorts and spacing) while the global routes used 31% of M2 and 5% of M5 and
# M6. M2 and M3 therefore give up more of their tracks here, so that the global
# router lifts wires to the upper layers. The floorplan's setting of 0.25 on
# every layer still holds for placement.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15
