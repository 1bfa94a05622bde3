# The top's M6 and M7 carry only the supply straps above the lanes and
# SRAMs, so they keep less in reserve than the cell layers. The sample pins
# along each lane's north edge are reached from M6, in the gcells that the
# lane's own metal half fills.
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
