# Selftest of scripts/shift_clocks.tcl, the bad form: shift mode holds the scan_en port at 1, which
# also holds the clock gate's SE, so the registers behind the gate get no clock.
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk 1 [get_ports {en d si scan_en}]
set_output_delay -clock clk 0 [all_outputs]
# The scan_en port is held at 1 in shift mode.
set_case_analysis 1 [get_ports scan_en]
