# Every signal layer keeps 30% of its tracks in hand for the cell pins and the SRAMs' pin fan-out.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.3
set_routing_layers -signal $signal_layers -clock $signal_layers
