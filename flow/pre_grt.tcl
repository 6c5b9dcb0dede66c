# Routing capacity for each layer, set before global routing only, so that placement does not
# read it.
#
# In the second route (runs/second_route.rst) the detailed router spent its passes on M2: the first
# pass left 6,288 end-of-line keep-out, 2,594 short and 611 spacing violations there, and global
# routing had used 39.6% of M2 against 27% of M3, 32% of M4 and 8% of M5. M2 keeps half of its
# tracks for pin access and M3 a third, and the wires go to the upper layers, where M5 to M7 are
# nearly empty.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.2
set_global_routing_layer_adjustment M7 0.2

# The stage's repairs add buffers whose nets are routed again after each detailed placement, so their
# pins are put in name order just ahead of it.
source flow/pin_order.tcl
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    canonical_pin_order
    uplevel 1 [list ::stock_detailed_placement {*}$args]
  }
}
