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
  # again with the derates on and written over the model's: the worst setup and hold slack from the
  # port, with no clock uncertainty, less the port's arrival.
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
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set slack [get_property $path slack]
        set margin [expr {$check eq "setup" ? $period - $start - $slack : $start - $slack}]
        dict set margins [get_full_name $port],$check,$rf [format %.5f $margin]
      }
    }
  }

  set library_file [open $library.partial]
  set lines [split [read $library_file] \n]
  close $library_file
  set replaced 0
  set pin ""
  set check ""
  set rf ""
  set patched {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      set check [expr {$type in {setup_rising hold_rising} ? [string range $type 0 end-7] : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> rf]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      if {![dict exists $margins $pin,$check,$rf]} {
        error "handoff_views.tcl: the model has a $check arc on $pin ($rf) that no path from the port explains"
      }
      set line $head[dict get $margins $pin,$check,$rf]$tail
      dict unset margins $pin,$check,$rf
      incr replaced
    }
    lappend patched $line
  }
  if {[dict size $margins]} {
    error "handoff_views.tcl: [dict size $margins] checks from ports have no arc in the model ([lindex [dict keys $margins] 0])"
  }
  set library_file [open $library w]
  puts -nonewline $library_file [join $patched \n]
  close $library_file
  file delete $library.partial
  puts "handoff_views: $replaced input checks of $level at $corner written with OCV"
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
