# Register and macro clock pins whose slew exceeds a limit, in one corner with extracted parasitics,
# for the clock step of the timing ECO (eco.tcl). Sign-off holds clock slew at the typical corner,
# which the flow does not load, so this runs in a session of its own with that corner's Liberty.
#
# Environment: DATABASE (.odb), SPEF, SDC, LIBS (Liberty files of the corner), SLEW_LIMIT_PS,
# PINS (output: one line per pin over the limit, "net pin slew_ps x_um y_um").
foreach name {DATABASE SPEF SDC LIBS SLEW_LIMIT_PS PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_slew_pins.tcl: $name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "clock_slew_pins.tcl: $name $::env($name) does not exist"
  }
}

read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set limit $::env(SLEW_LIMIT_PS)
set pins [all_registers -clock_pins]
if {![llength $pins]} {
  error "clock_slew_pins.tcl: no register clock pins found"
}
set worst 0.0
set over {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "clock_slew_pins.tcl: no slew on [get_full_name $pin]"
  }
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend over [format "%s %s %.2f %.3f %.3f" [[$iterm getNet] getName] [get_full_name $pin] $slew \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set file [open $::env(PINS) w]
foreach line $over {
  puts $file $line
}
close $file
utl::info FLW 975 [format "clock slew: %d clock pins, worst %.1f ps, %d over %.1f ps" \
  [llength $pins] $worst [llength $over] $limit]
