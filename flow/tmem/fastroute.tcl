# Detailed routing of run t8 left nearly all its violations on M2 and M3, which the platform's
# uniform 0.25 adjustment leaves as full as the upper layers. Less capacity there moves demand up:
# on the t8 tree, M2 demand fell by 22% and M3 by 13%, with no overflow and 2.3% more wire.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.2
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)


# WEST FENCES
# The request and order fences hold three quarters of the cells, and in run t9 their M2 and M3
# guides were twice as dense as anywhere else. The router spent about two thirds of every pass
# there, and all of its last violations were there. Less M2 and M3 capacity there moves demand up
# to M4 and M5, which were 28% and 17% used.
set bank_lef $::env(TMEM_BANK_LEF)
source $::env(TMEM_FLOW)/outline.tcl
set west_fences [list $order_fence_lx $core_margin $request_fence_ux [expr {$die_height - $core_margin}]]
set_global_routing_region_adjustment $west_fences -layer M2 -adjustment 0.6
set_global_routing_region_adjustment $west_fences -layer M3 -adjustment 0.5
