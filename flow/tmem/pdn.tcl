# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M1 and M2 rails serve the top's own rows in the strips, the channel and the end regions, and
# are joined to the M7 straps by via stacks. The M7 offset puts a VSS-VDD pair just inside the
# west rows' end, which stop 2 um short of bank 0, because a rail fed from one side only sets the
# rows' drop there. The pair starts 4.778 um west of bank 0, as on the 24-entry outline.
# M8 and M9 carry nothing but this mesh, at 5.4 um so that every bump pad covers three straps
# of its net.
set bank_lef $::env(TMEM_BANK_LEF)
source $::env(TMEM_FLOW)/outline.tcl
set m7_pitch 10.8
set m7_offset [expr {fmod($west_width - 4.778, $m7_pitch)}]
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.736 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default arrays break the via spacing rules from M6 up (V6 cuts 34 nm apart where the
# rules want 45), so the cut pitch is set on every connection that crosses them.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# BANKS
# The banks' supply pins are horizontal M6 straps. Over each bank the top's M7 is replaced by
# straps at six times the density, placed from the bank's own origin, so every bank sees the
# same landings and one VSS-VDD pair straddles its centre line (41.445 um), where the drop
# analysis draws the bank's current from its pins. M7 wider than 0.64 um breaks the rules, so
# the landing grows by more straps, not wider ones. Top signals hardly use M7 over the banks.
define_pdn_grid -name bank -macro -cells tmem_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.176 -pitch 1.8 -offset 1.485
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch {0.08 0.08}
