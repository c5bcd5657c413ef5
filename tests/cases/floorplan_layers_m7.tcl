set min_routing_layer M2
set max_routing_layer M7
