# MODE
# The implementation flow reads this file with no mode set: functional clock and scan_en left free,
# so that repair sees the shift paths too. Sign-off sets SIGNOFF_MODE to func or shift.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "tmem.sdc: unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 1111.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
# Functional mode holds scan_en low, so only capture paths and the clock gates' functional enables are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds the scan flops' SE pins high, found by query, so the chains are timed at the shift
# clock. scan_en itself stays free: an ICG whose SE is held constant passes no clock edge in the timer,
# which would leave every register behind a clock gate unclocked.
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS, PS
# Shift mode keeps each interface's share of the period, and the scan ports get half the shift period.
if {$mode eq "shift"} {
  set budget {request 4500 order 4950 response 4005 grant 4950 reset 5000 scan 5000}
} else {
  set budget {request 500 order 550 response 445 grant 550 reset 555 scan 555}
}

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# RESET
set_input_delay {*}$outside -max [dict get $budget reset] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# ACCESS REQUESTS, WEST EDGE
set request_inputs [get_ports {req_valid* req_op* req_addr* req_field* req_component* req_data* req_mask* req_tag*}]
set_input_delay {*}$outside -max [dict get $budget request] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [dict get $budget request] [get_ports req_ready*]
set_output_delay {*}$outside -min 0 [get_ports req_ready*]

# ORDERING CHECKS AND RELEASES, WEST EDGE
set order_inputs [get_ports {ord_valid* ord_position* ord_sequence* ord_group* ord_tag* ord_release_valid* ord_release_id*}]
set_input_delay {*}$outside -max [dict get $budget order] $order_inputs
set_input_delay {*}$outside -min 0 $order_inputs
set order_outputs [get_ports {ord_ready ord_release_ready}]
set_output_delay {*}$outside -max [dict get $budget order] $order_outputs
set_output_delay {*}$outside -min 0 $order_outputs

# RETURN DATA, EAST EDGE
set_output_delay {*}$outside -max [dict get $budget response] [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# ORDERING GRANTS, EAST EDGE
set_output_delay {*}$outside -max [dict get $budget grant] [get_ports grant_*]
set_output_delay {*}$outside -min 0 [get_ports grant_*]

# SCAN, NORTH AND SOUTH EDGES
set_input_delay {*}$outside -max [dict get $budget scan] [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [dict get $budget scan] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow leaves scan_en free, and it changes only between shift cycles. Its paths get the shift
# period (nine functional cycles) so that repair builds its tree for shift, not for 1.111 ns.
if {$mode eq "flow"} {
  set_multicycle_path -setup 9 -from [get_ports scan_en]
  set_multicycle_path -hold 8 -from [get_ports scan_en]
}
