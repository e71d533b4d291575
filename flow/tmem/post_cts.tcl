# LEAF BUFFERS
source $::env(COMMON_FLOW_DIR)/clock_leaves.tcl
set ::clock_leaves_placed 1

# BANK CLOCK TAPS
if {[info exists ::env(BANK_CLOCK_TAPS)] && $::env(BANK_CLOCK_TAPS)} {
  set ::env(BANK_CLOCK_TAP_PHASE) attach
  source $::env(TMEM_FLOW)/bank_clock_tap.tcl
}

# LONG CLOCK WIRES
# The builder's branches reach leaf buffers up to 200 um away (run t9: 202 ps of slew after routing
# on clknet_2_1_0_clk_regs), so long clock wires get repeaters before the branches are balanced.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)

# BRANCH BALANCE
source $::env(COMMON_FLOW_DIR)/clock_balance.tcl

# TIMING REPAIR
source $::env(COMMON_FLOW_DIR)/post_cts.tcl
