# MACRO CLOCKS
source [file join [file dirname [info script]] macro_clock_attach.tcl]

# LEAF BUFFERS
if {[info exists ::env(CLOCK_LEAF_REACH_UM)] && ![info exists ::clock_leaves_placed]} {
  source [file join [file dirname [info script]] clock_leaves.tcl]
}

# Port budgets count from the clock tree's mean arrival, so the SDC is read
# again now that the tree exists, and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
