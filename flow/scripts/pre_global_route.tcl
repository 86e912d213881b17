# Clock nets that drive no register route on the clock layers, where the
# wire estimate placed them. Leaf nets take the signal layers.
set clock_bottom [expr {[info exists ::env(CLOCK_MIN_LAYER)] ? $::env(CLOCK_MIN_LAYER) : "M5"}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $clock_bottom-$::env(MAX_ROUTING_LAYER)
