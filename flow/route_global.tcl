# Routing layers and capacity
# Clock nets keep to M4 and above, where their wires were priced. The stock
# reserve of a quarter of each layer left a few dozen edges over capacity
# beside the upper tier's west macros, which detailed routing filled without
# a violation, so less is held back.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(FLOW_LAYER_ADJUSTMENT)
