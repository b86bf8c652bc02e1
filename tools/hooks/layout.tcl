# Commands of the layout tool (laypnr) that the flow's scripts call through these procedures

# Layer range of single nets: the routers and repairs keep the nets to it where they can, and
# buffers that a repair puts on a net take it over.
proc gwd_net_layers { nets bottom top } {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}

