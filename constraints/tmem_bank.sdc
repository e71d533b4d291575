source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow runs without one, with the functional
# clock and scan_en left free, so shift paths get hold repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set clk_period 1111
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# FLOW HOLD MARGIN AT THE MACROS
# The macros' read address and enable nets fan out to all four macros and
# lost 6 to 14 ps of hold from the placement estimate to the extracted
# layout, their write inputs up to 9 ps. The flow repairs hold at the
# macros' clock pins with that much more uncertainty than sign-off.
if {$mode eq "flow"} {
  set_clock_uncertainty -hold 18 [get_pins -hierarchical */rclk]
  set_clock_uncertainty -hold 13 [get_pins -hierarchical */wclk]
}

# TEST MODE
# Functional mode: the scan multiplexers select D and the clock gates follow
# their enables.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode: every scan flop takes SI. The case analysis is on the scan
# flops' SE pins, found by query, and not on scan_en: an ICG whose SE is held
# constant passes no clock edge in the timer, which would leave every register
# behind a clock gate unclocked. scan_en stays free, so the clock gates pass the
# clock and the macro write enables are timed at the shift clock.
if {$mode eq "shift"} {
  set scan_enables {}
  foreach pin [get_pins -hierarchical -quiet -filter "lib_pin_name == SE" *] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend scan_enables $pin
    }
  }
  # A netlist from before scan insertion has no scan flop and is timed with scan_en free.
  if {[llength $scan_enables]} {
    # The scan flops' SE pins are held at 1 in shift mode.
    set_case_analysis 1 $scan_enables
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macro has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n req_* scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# Partition boundary: 65% of the period belongs to the top, 35% to the bank.
set outside [at_mean_arrival clk]
set boundary_delay [expr {round(0.65 * $clk_period)}]
set scan_delay [expr {round(0.5 * $clk_period)}]

# REQUEST INTERFACE
set request_ports [get_ports {req_*}]
set_input_delay {*}$outside -max $boundary_delay $request_ports
set_input_delay {*}$outside -min 0 $request_ports

# RESET
# rst_n comes from the reset register at the top, so it is budgeted like a
# request input.
set_input_delay {*}$outside -max $boundary_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# RESPONSE INTERFACE
set response_ports [get_ports {rsp_*}]
set_output_delay {*}$outside -max $boundary_delay $response_ports
set_output_delay {*}$outside -min 0 $response_ports

# SCAN
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
# scan_en switches only in shift mode, where it has half of 10 ns. The flow
# leaves it free at the functional period for hold repair of the shift paths,
# and gives it no setup budget there.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max $scan_delay [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports scan_en]
