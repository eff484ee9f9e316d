# Layers of global routing, for the global-route and ECO stages
#
# The top routes signals on M2 to M7 over partitions that fill M1 to M6. With M7 as its top
# layer, the global router counts M7 over a partition as shut in from above and below and
# blocks it: at the top, the M7 resources went from 1.56 to 2.77 million once M8 was in range,
# and with M7 as the top layer 985 of the 1,024 texture_data nets went round the partitions
# through the channels on M2 and M3 (about 450 um for a 160 um climb, -706 ps at SS). The
# router gets M8 in its range with no capacity at all, so no guide uses it and the detailed
# router, which stops at M7, finds every guide within its layers.

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-$top_signal_layer 0.10
if {$level eq "vrf_top"} {
  set_routing_layers -signal M2-M8 -clock $clock_layers
  set_global_routing_layer_adjustment M8 1.0
}
