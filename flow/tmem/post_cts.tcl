# BRANCH BALANCE
source $::env(COMMON_FLOW_DIR)/clock_balance.tcl

# TIMING REPAIR
source $::env(COMMON_FLOW_DIR)/post_cts.tcl
