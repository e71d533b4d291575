# CLOCK GATES
# Gates are split before the chains are stitched, since the chains follow the gates' groups.
source $::env(TMEM_FLOW)/clock_gate_split.tcl

# SCAN CHAINS
# The top's own chains are scan_in[39:32] to scan_out[39:32]; the lower 32 bits pass to the banks.
set ::env(SCAN_CHAIN_OFFSET) 32
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
