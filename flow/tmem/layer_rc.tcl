source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, more than any routing layer
# but M1, which overbuilds the tree and inflates its latency. The tree is
# estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5
# The platform leaves M8 and M9 without resistance, which stops the drop analysis (PSM-0021).
# The values are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
