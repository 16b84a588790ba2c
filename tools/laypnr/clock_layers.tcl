# leaf nets of the clock trees keep to M2 to M5, trunk nets to M6 and M7; set_routing_layers -clock
# alone would leave the trunk nets that feed clock gates on the signal layers
set_net_routing -layers M2-M5 [get_nets $::leaf_nets]
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
