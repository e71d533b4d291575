set view $::env(BOUNDARY_VIEW)
set level $::env(BOUNDARY_LEVEL)
set corner $::env(BOUNDARY_CORNER)
set platform_dir $::env(PLATFORM_DIR)
set result $::env(BOUNDARY_RESULT)
set started [clock seconds]

proc require {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "BOUNDARY ERROR: missing or empty $what $path"
    exit 1
  }
}

# LIBRARIES OF ONE CORNER
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# FULL LAYOUT
# The final database with its SPEF, and for the top the banks as their views, as sign-off reads it
if {$view eq "full"} {
  require $::env(BOUNDARY_DB) database
  require $::env(BOUNDARY_SPEF) SPEF
  if {$level eq "tmem"} {
    require $::env(BOUNDARY_BANK_LIB) "bank Liberty"
    read_liberty $::env(BOUNDARY_BANK_LIB)
  }
  read_db $::env(BOUNDARY_DB)
  read_spef $::env(BOUNDARY_SPEF)
}

# BLACK BOX
# The level's Liberty views in a wrapper with the same ports, taken from the hand-off netlist. The
# min view holds the shortest clock-to-output paths, and integration reads the pair the same way.
if {$view eq "view"} {
  require $::env(BOUNDARY_LIB) "Liberty view"
  require $::env(BOUNDARY_MIN_LIB) "min Liberty view"
  require $::env(BOUNDARY_NETLIST) netlist
  require $::env(BOUNDARY_REFERENCE) "mode SDC"
  read_liberty -max $::env(BOUNDARY_LIB)
  read_liberty -min $::env(BOUNDARY_MIN_LIB)

  set netlist [open $::env(BOUNDARY_NETLIST)]
  set declarations {}
  set inside 0
  while {[gets $netlist line] >= 0} {
    if {[regexp "^module $level\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
      lappend declarations $direction [string trim $range] $name
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $declarations]} {
    puts "BOUNDARY ERROR: no port of $level found in $::env(BOUNDARY_NETLIST)"
    exit 1
  }
  set wrapper [file rootname $result].v
  set file [open $wrapper w]
  puts $file "module ${level}_boundary ([join [lmap {direction range name} $declarations {set name}] {, }]);"
  foreach {direction range name} $declarations {
    puts $file "  $direction $range $name;"
  }
  puts $file "  $level u_block ([join [lmap {direction range name} $declarations {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_boundary

  # PORT REFERENCE
  # Port budgets count from a register inside the block, which the view does not hold. Its clock
  # arrival at this corner, from the header of the mode's hand-off SDC, is added to every port
  # delay against the clock's edge, late on max paths and early on min paths as sta takes it. The
  # reference pin that the SDC's helper picks in the wrapper (the view's clock pin) is dropped.
  set reference_file [open $::env(BOUNDARY_REFERENCE)]
  set header [read $reference_file 2000]
  close $reference_file
  if {![regexp -line {^# port reference clk (\S+) early (\S+) late (\S+)$} $header -> reference_pin early late]} {
    puts "BOUNDARY ERROR: no port reference in $::env(BOUNDARY_REFERENCE)"
    exit 1
  }
  puts "port reference $reference_pin early $early late $late"
  set ::boundary_offset [dict create input,max $late input,min $early output,max [expr {-$late}] output,min [expr {-$early}]]

  proc shifted {command direction arguments} {
    set positional {}
    set sides {}
    set options {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word eq "-reference_pin"} {
        incr index
      } elseif {$word eq "-clock"} {
        lappend options $word [lindex $arguments [incr index]]
      } elseif {$word in {-max -min}} {
        lappend sides [string range $word 1 end]
      } elseif {[string is double -strict $word] && ![llength $positional]} {
        lappend positional $word
      } elseif {[string match -* $word] && ![llength $positional]} {
        lappend options $word
      } else {
        lappend positional $word
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    lassign $positional delay objects
    foreach side $sides {
      $command {*}$options -$side [expr {$delay + [dict get $::boundary_offset $direction,$side]}] $objects
    }
  }
  rename set_input_delay boundary_set_input_delay
  rename set_output_delay boundary_set_output_delay
  proc set_input_delay {args} { shifted boundary_set_input_delay input $args }
  proc set_output_delay {args} { shifted boundary_set_output_delay output $args }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
require $::env(BOUNDARY_SDC) SDC
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK BY PORT GROUP
# A group is the ports that share the name's first word and direction (req in, req out, rsp out).
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  dict lappend groups "[lindex [split $name _\[] 0] $direction" $port
}
set out [open $result w]
set report [open [file rootname $result].rpt w]
foreach key [lsort [dict keys $groups]] {
  lassign $key group direction
  set ports [dict get $groups $key]
  set selection [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $selection $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      puts $out [join [list $corner $check $group $direction none -] \t]
      continue
    }
    set path [lindex $paths 0]
    set port [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    set slack [format %.1f [get_property $path slack]]
    puts $out [join [list $corner $check $group $direction $slack [get_full_name $port]] \t]
    puts $report "\n$check, $group $direction"
    sta::redirect_string_begin
    report_checks $selection $port -path_delay $delay -format full_clock_expanded -fields {cap slew} -digits 1
    puts -nonewline $report [sta::redirect_string_end]
  }
}
close $report
close $out
puts "boundary_check: $view $level $corner, [dict size $groups] port groups in [expr {[clock seconds] - $started}] s"
