# Layers for the nets that the stage lists in ::hook_layer_nets (pairs of net name and layer range)
foreach {net layers} $::hook_layer_nets {
  set_net_routing -layers $layers [get_nets $net]
}
