# CLOCK GATES
# Placement has moved the registers since the gates were split, so each gate goes back to the
# centre of its registers ahead of the tree.
set ::env(CLOCK_GATE_PLACE_ONLY) 1
source $::env(TMEM_FLOW)/clock_gate_split.tcl
