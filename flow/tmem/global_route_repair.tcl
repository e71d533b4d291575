# Repair after global route, in place of the flow's own (SKIP_INCREMENTAL_REPAIR), so that hold
# repair can be held to a share of the instances. In run t9 the flow's hold repair stalled at
# -20.1 ps (10 ps margin included) on one scan input, u_req_xbar/bank_req_data[845]/SI, and its
# last 300 buffers changed no slack. The shift chains now stay within clock branches, and the cap
# stops a stall of that kind from filling the rows. A repair that reaches the cap ends with RSZ-0060, which ends this step only.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
if {[catch {repair_timing_helper -max_buffer_percent $::env(GRT_HOLD_BUFFER_PERCENT)} message]} {
  if {![string match "*RSZ-0060*" $message]} {
    error $message
  }
  utl::warn FLW 979 "hold repair after global route stopped at its cap of $::env(GRT_HOLD_BUFFER_PERCENT)% buffers"
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The flow wrote its guides before this step.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
