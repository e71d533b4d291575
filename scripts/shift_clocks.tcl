# Shift-mode clock and check coverage of one level: in openroad with a database, or in sta with a netlist.
#
# Reads the level's layout (DATABASE, an .odb) or netlist (NETLIST with TOP), the Liberty files in
# LIBS, and the SDC in SDC with SIGNOFF_MODE=shift, then fails when
#   - a register's clock pin, or a macro's clock pin, has no clock edge arriving (OpenSTA still lists
#     the clock at a pin behind a clock gate whose SE is held at 1, but gives it no arrival), or
#   - a register's data pin, or a macro's input that its model checks against a clock, has no setup
#     check or no hold check, unless case analysis holds it at a constant.
# Registers are the cells that all_registers finds. Macros are the instances of the cells named in
# MACROS (none by default); their clock pins are the pins that start check arcs in their model.
# Ports, clock gates and outputs are not judged here.
#
# Environment: SDC, LIBS, DATABASE or (NETLIST and TOP), MACROS, REPORT (optional).
# Prints "shift-clocks: PASS ..." or "shift-clocks: FAIL ..." and exits 1 on a failure or on any error.

proc say {text} {
  puts $text
  if {[info exists ::report]} {
    puts $::report $text
  }
}

proc fail {text} {
  say "shift-clocks: FAIL $text"
  if {[info exists ::report]} {
    close $::report
  }
  exit 1
}

if {[catch {
  foreach name {SDC LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    set ::report [open $::env(REPORT) w]
  }
  foreach lib $::env(LIBS) {
    if {![file exists $lib]} {
      error "Liberty file $lib not found"
    }
    read_liberty $lib
  }
  if {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    if {![file exists $::env(DATABASE)]} {
      error "database $::env(DATABASE) not found"
    }
    read_db $::env(DATABASE)
    set design [[ord::get_db_block] getName]
  } else {
    if {![info exists ::env(NETLIST)] || ![info exists ::env(TOP)]} {
      error "neither DATABASE nor NETLIST and TOP are set"
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    set design $::env(TOP)
  }
  set ::env(SIGNOFF_MODE) shift
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
} message]} {
  fail "could not load the level: $message"
}

say "shift-clocks: $design, SDC [file tail $::env(SDC)] in shift mode"

# Clocks reach the pins as they would on the built tree, but no parasitics are read: this judges
# which pins are clocked and checked, not their slack.
set checked 0
set unclocked {}
set unchecked {}

# Case analysis reaches the pins once timing has been updated.
report_checks -path_delay max >/dev/null

# REGISTERS
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]
if {[llength $register_clocks] == 0 || [llength $register_data] == 0} {
  fail "no registers found"
}
proc finite {value} {
  return [expr {$value ne "" && [string is double -strict $value] && abs($value) < 1e20}]
}

proc has_clock {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0 && [finite [get_property $pin arrival_max_rise]]}]
}

set constant 0
proc held {pin} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr ::constant
    return 1
  }
  return 0
}

foreach pin $register_clocks {
  incr checked
  if {![has_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}

proc has_checks {pin} {
  # A check exists when the pin has a finite setup and a finite hold slack.
  foreach kind {slack_max slack_min} {
    if {![finite [get_property $pin $kind]]} {
      return 0
    }
  }
  return 1
}

foreach pin $register_data {
  incr checked
  if {![held $pin] && ![has_checks $pin]} {
    lappend unchecked [get_full_name $pin]
  }
}

# MACROS
set macros {}
if {[info exists ::env(MACROS)]} {
  set macros $::env(MACROS)
}
set macro_count 0
foreach cell_name $macros {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $cell_name" *]
  if {[llength $instances] == 0} {
    fail "no instance of macro $cell_name"
  }
  foreach instance $instances {
    incr macro_count
    set clock_pins {}
    set data_pins {}
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[catch {get_timing_edges -from $pin} edges]} {
        set edges {}
      }
      foreach edge $edges {
        set to [get_property $edge to_pin]
        if {[get_property $to direction] eq "input"} {
          lappend clock_pins [get_full_name $pin]
          lappend data_pins [get_full_name $to]
        }
      }
    }
    set clock_pins [lsort -unique $clock_pins]
    set data_pins [lsort -unique $data_pins]
    if {[llength $clock_pins] == 0 || [llength $data_pins] == 0} {
      fail "macro [get_full_name $instance] ($cell_name) has no check arcs in its model"
    }
    foreach name $clock_pins {
      incr checked
      if {![has_clock [get_pins $name]]} {
        lappend unclocked $name
      }
    }
    foreach name $data_pins {
      incr checked
      set pin [get_pins $name]
      if {![held $pin] && ![has_checks $pin]} {
        lappend unchecked $name
      }
    }
  }
}

say "shift-clocks: [llength $register_clocks] register clock pins, [llength $register_data] register data pins,\
 $macro_count macro instances, $checked pins judged, $constant data pins held constant by case analysis"
foreach name [lrange $unclocked 0 19] {
  say "  no clock:        $name"
}
foreach name [lrange $unchecked 0 19] {
  say "  no setup or hold: $name"
}
if {[llength $unclocked] || [llength $unchecked]} {
  fail "[llength $unclocked] clock pins without a clock, [llength $unchecked] data pins without setup or hold checks"
}
say "shift-clocks: PASS every register and macro clock pin has a clock and every data pin a setup and a hold check"
if {[info exists ::report]} {
  close $::report
}
exit 0
