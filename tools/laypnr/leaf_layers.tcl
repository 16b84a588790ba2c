# leaf nets of the clock trees keep to M2 to M5; set_routing_layers -clock reaches only the trunk
set_net_routing -layers M2-M5 [get_nets $::leaf_nets]
