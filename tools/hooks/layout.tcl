# Commands of the layout tool (laypnr) that the flow's scripts call through these procedures

# Layer range of single nets: the routers and repairs keep the nets to it where they can, and
# buffers that a repair puts on a net take it over.
proc gwd_net_layers { nets bottom top } {
  set_net_routing -layers $bottom-$top [get_nets $nets]
}

# A standing clock tree evened out to a skew bound, judged by skew rather than by slack.
proc gwd_even_clock_tree { max_skew } {
  repair_clock_tree -max_skew $max_skew -judge_by skew
}
