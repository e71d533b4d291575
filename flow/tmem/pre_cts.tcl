# CLOCK GATES
# Placement has moved the registers since the gates were split, so each gate goes back to the
# centre of its registers ahead of the tree.
set ::env(CLOCK_GATE_PLACE_ONLY) 1
source $::env(TMEM_FLOW)/clock_gate_split.tcl

# BANK CLOCK PINS
# Taken off the clock here and hung on the tree once it is built (bank_clock_tap.tcl).
if {[info exists ::env(BANK_CLOCK_TAPS)] && $::env(BANK_CLOCK_TAPS)} {
  set ::env(BANK_CLOCK_TAP_PHASE) detach
  source $::env(TMEM_FLOW)/bank_clock_tap.tcl
}

# CLOCK TRUNK
if {[info exists ::env(CLOCK_TRUNK)] && $::env(CLOCK_TRUNK)} {
  source $::env(TMEM_FLOW)/clock_trunk.tcl
}
