set task $::env(HANDOFF_TASK)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $out

# PHYSICAL VIEWS
# The abstract and both netlists need no Liberty, so they are written alone.
if {$task eq "physical"} {
  read_db $::env(HANDOFF_DB)
  write_abstract_lef -bloat_occupied_layers $out/$level.lef.partial

  # Fill, tap and decap cells are left out of the logical netlist, as the flow's own 6_final.v does
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical_only [$master getName]
      }
    }
  }
  puts "handoff_views: [llength $physical_only] physical-only masters left out of $level.v"
  write_verilog -remove_cells $physical_only $out/$level.v.partial
  write_verilog -include_pwr_gnd $out/${level}_physical.v.partial
  foreach view [list $level.lef $level.v ${level}_physical.v] {
    file rename -force $out/$view.partial $out/$view
  }
  exit 0
}

# LIBRARIES OF ONE CORNER
# A session holds one corner only. With several loaded, write_timing_model gives every view the
# slow corner's clock-to-output, which would hide hold misses.
set corner $::env(HANDOFF_CORNER)
set codes {slow SS typical TT fast FF}
if {![dict exists $codes $corner]} {
  error "handoff_views.tcl: unknown corner $corner"
}
set code [dict get $codes $corner]
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
# The macro has a typical view only, so that view is read at every corner.
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
if {$level eq "tmem"} {
  read_liberty $::env(HANDOFF_BANK_LIB)
}

# DESIGN AND PARASITICS
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The timing model counts a port's driving cell into every arc from that port, and the next level
# sets its own drivers on the view's pins, so the copy read for the Liberty view has none.
# A Liberty view without HANDOFF_MODE is written with the flow's constraints, where scan_en is
# free, so that the level above times its shift paths into the block as well.
set mode flow
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_MODE) $mode
} elseif {$task ne "liberty"} {
  error "handoff_views.tcl: HANDOFF_MODE is not set"
}
set sdc $::env(HANDOFF_SDC)

# CHECKS FROM THE INPUTS
# The worst setup and hold slack from each input, with no clock uncertainty, less the port's arrival.
# Behind a driving cell, each check is counted from the arrivals at the first loads of the data and
# clock nets instead, where the next level's drivers take over.
proc input_margins {behind_drivers} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set period [get_property [lindex [all_clocks] 0] period]
  set margins {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
          continue
        }
        set points [get_property $path points]
        set start [get_property [lindex $points 0] arrival]
        set slack [get_property $path slack]
        set margin [expr {$check eq "setup" ? $period - $start - $slack : $start - $slack}]
        if {$behind_drivers} {
          set data_drive [expr {[get_property [lindex $points 1] arrival] - $start}]
          set clock_load [lindex [[$path target_clk_path] pins] end-1]
          set clock_drive [get_property $clock_load [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]]
          if {$data_drive <= 0 || $clock_drive eq "" || $clock_drive <= 0} {
            error "handoff_views.tcl: no driver delay on the $check path from [get_full_name $port] ($rf)"
          }
          set margin [expr {$check eq "setup" ? $margin + $clock_drive - $data_drive : $margin - $clock_drive + $data_drive}]
        }
        dict set margins [get_full_name $port],$check,$rf [format %.5f $margin]
      }
    }
  }
  return $margins
}

# SLEW AT THE INPUTS
# The view's arcs and checks are tables of the output load only, so they keep the input slews of the
# session that writes them, and a driver that the next level sets on the view's pins changes none of
# them. The SDC's driving cell gives the top's clock port about 55 ps of slew at SS into the trunk's
# first buffer, against none in a session without drivers: the top's view read the clock 10 to 12 ps
# early at SS (top run t13, hand-off boundary comparison), and its input checks were off by the slew
# on each data input in the same way. This task times the level with the SDC as it stands and writes
# each input's slew as set_input_transition commands (HANDOFF_INPUT_SLEW_OUT), which the Liberty task
# reads after its SDC without drivers (HANDOFF_INPUT_SLEW).
if {$task eq "input_slew"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set file [open $::env(HANDOFF_INPUT_SLEW_OUT).partial w]
  puts $file "# Slew of the SDC's drivers at each input of $level, corner $corner, written by scripts/handoff_views.tcl"
  set ports 0
  foreach port [all_inputs] {
    foreach rf {rise fall} {
      foreach minmax {max min} {
        set slew [get_property $port slew_${minmax}_$rf]
        if {$slew eq "" || $slew <= 0} {
          error "handoff_views.tcl: no $minmax $rf slew at input [get_full_name $port]"
        }
        puts $file [format "set_input_transition -%s -%s %.4f \[get_ports {%s}\]" $rf $minmax $slew [get_full_name $port]]
      }
    }
    incr ports
  }
  close $file
  if {$ports == 0} {
    error "handoff_views.tcl: no input found in $level"
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      puts [format "handoff_views: clock port %s of %s at %s: %.1f ps rising" [get_full_name $source] $level $corner \
        [get_property $source slew_max_rise]]
    }
  }
  puts "handoff_views: slews of $ports inputs of $level at $corner written"

  # Without a driver, sta gives an input's routed first net a delay and a slew of its own, far more
  # than behind a driving cell, which takes the net into its own delay: the top's view read input
  # setup 8.3 ps pessimistic on req_op[4] at SS (run t13f). The input checks are therefore measured
  # here as well, behind the SDC's drivers, for the Liberty task (HANDOFF_INPUT_CHECKS_OUT).
  if {[info exists ::env(HANDOFF_INPUT_CHECKS_OUT)]} {
    set_clock_latency -source 0 [all_clocks]
    set margins [input_margins 1]
    set file [open $::env(HANDOFF_INPUT_CHECKS_OUT).partial w]
    dict for {key margin} $margins {
      puts $file "$key $margin"
    }
    close $file
    puts "handoff_views: [dict size $margins] input checks of $level at $corner measured behind the SDC's drivers"
    file rename -force $::env(HANDOFF_INPUT_CHECKS_OUT).partial $::env(HANDOFF_INPUT_CHECKS_OUT)
  }
  file rename -force $::env(HANDOFF_INPUT_SLEW_OUT).partial $::env(HANDOFF_INPUT_SLEW_OUT)
  exit 0
}

if {$task eq "liberty"} {
  set sdc_file [open $sdc]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text]} {
    error "handoff_views.tcl: no set_driving_cell in $sdc"
  }
  set sdc $out/${level}_view_$corner.sdc
  set sdc_file [open $sdc w]
  puts $sdc_file $sdc_text
  close $sdc_file
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$task eq "liberty" && [info exists ::env(HANDOFF_INPUT_SLEW)] && $::env(HANDOFF_INPUT_SLEW) ne ""} {
  if {![file readable $::env(HANDOFF_INPUT_SLEW)]} {
    error "handoff_views.tcl: cannot read $::env(HANDOFF_INPUT_SLEW)"
  }
  source $::env(HANDOFF_INPUT_SLEW)
  puts "handoff_views: input slews of $level from [file tail $::env(HANDOFF_INPUT_SLEW)]"
}

# LIBERTY VIEW
# write_timing_model puts the source latency into the arcs, so it is zeroed first.
if {$task eq "liberty"} {
  set_clock_latency -source 0 [all_clocks]
  set library $out/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $library.partial
  file delete $sdc

  # OCV ON THE INPUT CHECKS
  # write_timing_model sets the SDC's derates aside, and at the next level the derates reach the
  # view's delay arcs but not its setup and hold values. Each input's checks are therefore measured
  # again with the derates on and written over the model's. With HANDOFF_INPUT_CHECKS they are those
  # that the input_slew task measured behind the SDC's drivers.
  set margins [input_margins 0]
  if {[info exists ::env(HANDOFF_INPUT_CHECKS)] && $::env(HANDOFF_INPUT_CHECKS) ne ""} {
    set file [open $::env(HANDOFF_INPUT_CHECKS)]
    set measured {}
    foreach line [split [string trim [read $file]] \n] {
      lassign $line key margin
      if {![dict exists $margins $key]} {
        error "handoff_views.tcl: $key in [file tail $::env(HANDOFF_INPUT_CHECKS)] has no path in this session"
      }
      dict set measured $key $margin
    }
    close $file
    if {[dict size $measured] != [dict size $margins]} {
      error "handoff_views.tcl: [file tail $::env(HANDOFF_INPUT_CHECKS)] has [dict size $measured] input checks, this session [dict size $margins]"
    }
    set margins $measured
    puts "handoff_views: input checks of $level from [file tail $::env(HANDOFF_INPUT_CHECKS)]"
  }

  # CLOCK TO OUTPUT AT THE BUDGET'S LOAD
  # write_timing_model takes each output's longest arrival with the SDC's load on the port and then
  # adds the driver's delay from the port's own load up to the table's load, so the SDC's load is
  # counted twice. It also has one arc per output, from the longest path, and the next level would
  # time hold on it too. The longest and the shortest arrival of each output are therefore measured
  # at the SDC's load, and the view's arcs and those of the min view (read with read_liberty -min)
  # are shifted to meet them at that load. Both are measured without derates, as the model's arcs
  # are, because the next level derates the view's delay arcs itself.
  unset_timing_derate
  set arrivals {}
  set loads {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set loads $name [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
    foreach rf {rise fall} {
      foreach delay {max min} {
        set path [lindex [find_timing_paths -${rf}_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
          continue
        }
        set points [get_property $path points]
        set start [get_property [lindex $points 0] pin]
        if {[get_property $start is_port]} {
          error "handoff_views.tcl: path from input [get_full_name $start] to $name, which the views do not model"
        }
        dict set arrivals $name,$rf,$delay [get_property [lindex $points end] arrival]
      }
    }
  }

  # Linear in the load, and extrapolated from the end segments, as sta reads a table
  proc table_value {indices values load} {
    set last [expr {[llength $indices] - 2}]
    for {set segment 0} {$segment < $last && $load > [lindex $indices $segment+1]} {incr segment} {}
    lassign [lrange $indices $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
  }

  # PATCHED VIEW AND MIN VIEW
  set library_file [open $library.partial]
  set lines [split [read $library_file] \n]
  close $library_file
  set replaced 0
  set shifted 0
  set offsets {}
  set pin ""
  set direction ""
  set check ""
  set rf ""
  set table ""
  set patched {}
  set patched_min {}
  foreach line $lines {
    set line_min $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
      set direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set check [expr {$type in {setup_rising hold_rising} ? [string range $type 0 end-7] : ""}]
      if {$direction eq "output" && $type ne "rising_edge"} {
        error "handoff_views.tcl: $pin has a $type arc, which the min view does not handle"
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set indices ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> indices]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      if {![dict exists $margins $pin,$check,$rf]} {
        error "handoff_views.tcl: the model has a $check arc on $pin ($rf) that no path from the port explains"
      }
      set line $head[dict get $margins $pin,$check,$rf]$tail
      set line_min $line
      dict unset margins $pin,$check,$rf
      incr replaced
    } elseif {$direction eq "output" && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set edge [string range $table 5 end]
      if {![dict exists $arrivals $pin,$edge,max] || ![dict exists $arrivals $pin,$edge,min]} {
        error "handoff_views.tcl: the model has a clock arc to $pin ($edge) that no path to the port explains"
      }
      set indices [split [string map {" " ""} $indices] ,]
      set values [split $values ,]
      set load [expr {$capacitance + [dict get $loads $pin]}]
      if {[llength $values] == 1} {
        set modelled $values
      } elseif {[llength $indices] == [llength $values]} {
        set modelled [table_value $indices $values $load]
      } else {
        error "handoff_views.tcl: the $table table of $pin is not indexed by load alone"
      }
      foreach delay {max min} {
        set offset($delay) [expr {[dict get $arrivals $pin,$edge,$delay] - $modelled}]
        set table_values($delay) $head[join [lmap value $values {format %.5f [expr {$value + $offset($delay)}]}] ,]$tail
        dict unset arrivals $pin,$edge,$delay
      }
      set line $table_values(max)
      set line_min $table_values(min)
      lappend offsets $offset(max)
      incr shifted
    }
    lappend patched $line
    lappend patched_min $line_min
  }
  if {[dict size $margins]} {
    error "handoff_views.tcl: [dict size $margins] checks from ports have no arc in the model ([lindex [dict keys $margins] 0])"
  }
  if {[dict size $arrivals]} {
    error "handoff_views.tcl: [dict size $arrivals] arrivals at outputs have no arc in the model ([lindex [dict keys $arrivals] 0])"
  }
  if {![regsub {^library \(([^)]+)\)} [lindex $patched_min 0] {library (\1_min)} first_line]} {
    error "handoff_views.tcl: no library name in the first line of $library"
  }
  lset patched_min 0 $first_line

  set library_min [file rootname $library]_min.lib
  foreach {file_name content} [list $library.partial $patched $library_min.partial $patched_min] {
    set library_file [open $file_name w]
    puts -nonewline $library_file [join $content \n]
    close $library_file
  }
  file rename -force $library_min.partial $library_min
  file rename -force $library.partial $library
  puts "handoff_views: $replaced input checks of $level at $corner written with OCV"
  set offsets [lsort -real $offsets]
  puts [format "handoff_views: %d output arcs of %s at %s moved by %.1f to %.1f ps to the arrival at the budget's load" \
    $shifted $level $corner [lindex $offsets 0] [lindex $offsets end]]
  puts "handoff_views: [file tail $library_min] written with the shortest arrivals"
  exit 0
}

# CONSTRAINTS OF ONE MODE
# The port budgets count from the register nearest the mean clock arrival, which differs by corner.
# Its arrival at this corner goes into the header, for timing the block as its Liberty view.
set written $out/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp $written.partial
set reference ""
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  append reference [format "# port reference %s %s early %.3f late %.3f\n" $clock $label $early $late]
}
if {$reference eq ""} {
  error "handoff_views.tcl: the port budgets of $mode have no reference register"
}
set sdc_file [open $written.partial]
set sdc_text [read $sdc_file]
close $sdc_file
file delete $written.partial
set sdc_file [open $written w]
puts -nonewline $sdc_file "# $level, mode $mode, corner $corner, written by scripts/handoff_views.tcl from [file tail $::env(HANDOFF_SDC)]\n"
puts -nonewline $sdc_file "# Port budgets count from the clock arrival at the register below, in [sta::unit_scale_abbreviation time]s at this corner.\n"
puts -nonewline $sdc_file $reference
puts -nonewline $sdc_file $sdc_text
close $sdc_file
