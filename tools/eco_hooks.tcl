# the layout tool's bound on the routed length of one net, which the late change gives the nets that it
# routes again
proc bound_net_length {net length} {
  set_net_routing -max_length $length $net
}
