# Clock trunk nets kept on Metal5 and TopMetal1 by the router's own net setting
foreach name $::clock_trunk_nets {
  set_net_routing -layers Metal5-TopMetal1 [get_nets $name]
}
