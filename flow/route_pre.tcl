# Global-route capacity in the channels and over the SRAMs

# The overflow left in route-1 and route-3 was horizontal, at the west ends
# of the channels where the west column's nets turn east. Metal3 is the lower
# horizontal layer there, so it gets more of its tracks than the floorplan's
# 0.5 gave it.
set_global_routing_layer_adjustment Metal3 0.2

# In route-4 the same channel mouths still held about 120 of overflow, so
# Metal5, the other horizontal layer, gives up its reserve there too.
set_global_routing_layer_adjustment Metal5 0.0

# In route-2 what remained was vertical and over the SRAM columns, where
# TopMetal1 is the only vertical layer left and its straps already take a
# quarter of the tracks.
set_global_routing_layer_adjustment TopMetal1 0.0
