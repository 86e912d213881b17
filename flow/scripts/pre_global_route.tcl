# Clock nets route on M5 and above, where the wire estimate placed them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M5-$::env(MAX_ROUTING_LAYER)
