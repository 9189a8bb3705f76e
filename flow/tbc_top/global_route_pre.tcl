# Before global routing

source $::env(TOP_FLOW_DIR)/hold_cells.tcl

# The middle of the spine carries the banks' horizontal wiring to the south
# pins. With a quarter of every layer kept back, M2, M4 and M6 overflowed
# there by one or two tracks an edge while every real track was free, so
# the horizontal layers keep back less.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
