# Selftest of scripts/shift_clocks.tcl, the good form: shift mode holds the scan flops' SE pins at 1,
# found by query, and leaves the clock gate's SE free.
create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk 1 [get_ports {en d si scan_en}]
set_output_delay -clock clk 0 [all_outputs]
set scan_enables {}
foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE" *] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend scan_enables $pin
  }
}
# The scan flops' SE pins are held at 1 in shift mode.
set_case_analysis 1 $scan_enables
