# Detailed routing of run t8 left nearly all its violations on M2 and M3, which the platform's
# uniform 0.25 adjustment leaves as full as the upper layers. Less capacity there moves demand up:
# on the t8 tree, M2 demand fell by 22% and M3 by 13%, with no overflow and 2.3% more wire.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.2
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold repair after global route holds its buffers to a share of the instances. In run t9 it took
# hold TNS from -2,960 ps to -82.4 ps with about 700 buffers, then stalled at -13.3 ps on one scan
# input (u_req_xbar/bank_req_data[845]/SI) and went on adding buffers without changing the slack
# of any endpoint (over 500 more in 500 iterations) until it was stopped. The repair ends with an
# error (RSZ-0060) at the cap, which here ends the repair only; any other error stops the flow.
if {[info procs ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
  proc ::repair_timing_helper {args} {
    if {[catch {::orfs_repair_timing_helper -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT) {*}$args} message]} {
      if {![string match "*RSZ-0060*" $message]} {
        error $message
      }
      utl::warn FLW 979 "hold repair after global route stopped at its cap of $::env(GRT_HOLD_BUFFER_PERCENT)% buffers"
    }
  }
}
