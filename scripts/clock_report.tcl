# Clock skew and insertion delay of one level, one corner a session.
#
# Reads a database with its clock tree, the level's SDC in the named mode and
# the parasitics (placement estimate or an extracted SPEF), and reports the
# clock arrival at every register of the level, grouped by the clock gate (or
# none) that drives its branch, the arrival at each hardened block's clock pin
# with the block's own insertion delay added, and the skew over all of them.
# Fails when a limit is exceeded, when a register has no clock arrival, or
# when an input is missing.
#
# Environment:
#   DATABASE      .odb with the clock tree
#   SDC           the level's constraints (read with ::clock_tree_built = 1)
#   SIGNOFF_MODE  func or shift (default func)
#   LIBS          Liberty files of the corner, standard cells and blocks
#   SPEF          extracted parasitics; empty: placement estimate
#   RC_FILE       layer RC script for the placement estimate
#   BLOCK_DELAYS  pairs "master insertion_ps" for hardened blocks (optional)
#   MAX_SKEW_PS   limit on the spread of register arrivals, blocks included
#   REPORT        file the figures are written to (optional)

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set database [need DATABASE]
set sdc [need SDC]
set max_skew [need MAX_SKEW_PS]
foreach file [concat $database $sdc [need LIBS]] {
  if {![file readable $file]} {
    puts "CLOCK REPORT FAIL: cannot read $file"
    exit 1
  }
}
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "CLOCK REPORT FAIL: cannot read $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source [need RC_FILE]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set block_delays {}
if {[info exists ::env(BLOCK_DELAYS)]} {
  set block_delays $::env(BLOCK_DELAYS)
}

# GROUP OF A CLOCK PIN
# The branch is traced back through buffers and inverters to the first other
# cell: a clock gate names the group, the clock port gives "free".
proc clock_group {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set input NULL
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
          break
        }
      }
      if {$input eq "NULL"} {
        return "unconnected"
      }
      set net [$input getNet]
      continue
    }
    return [$inst getName]
  }
  return "too deep"
}

# REGISTER ARRIVALS
set groups [dict create]
set missing 0
set count 0
set pin_lines {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    incr missing
    if {$missing <= 10} {
      puts "no clock arrival: $name"
    }
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    puts "CLOCK REPORT FAIL: $name not in the database"
    exit 1
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set group [clock_group $iterm]
  dict lappend groups $group $arrival
  lappend pin_lines [format "%8.1f %s %s" $arrival $group $name]
  incr count
}

# HARDENED BLOCKS
# A block's registers see its pin arrival plus its own insertion delay.
set block_lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $block_delays $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr missing
      puts "no clock arrival: [get_full_name $pin]"
      continue
    }
    set inside [expr {$arrival + [dict get $block_delays $master]}]
    dict lappend groups "block $master" $inside
    lappend block_lines [format "  %-28s pin %7.1f  registers %7.1f" [get_full_name $pin] $arrival $inside]
  }
}

set lines {}
lappend lines "Clock report: [file tail $database], mode $::env(SIGNOFF_MODE), $parasitics"
lappend lines "libraries: [join [lmap lib $::env(LIBS) {file tail $lib}] {, }]"
lappend lines [format "%-60s %6s %8s %8s %8s" group sinks min mean max]
set all {}
dict for {group arrivals} $groups {
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach value $sorted {
    set sum [expr {$sum + $value}]
  }
  lappend all {*}$sorted
  lappend lines [format "%-60s %6d %8.1f %8.1f %8.1f" $group [llength $sorted] [lindex $sorted 0] \
    [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}
lappend lines "hardened blocks (pin arrival, and with the block's insertion delay):"
lappend lines {*}$block_lines

set verdict PASS
if {$missing} {
  lappend lines "registers or block pins without a clock arrival: $missing"
  set verdict FAIL
}
if {![llength $all]} {
  lappend lines "no register found"
  set verdict FAIL
} else {
  set all [lsort -real $all]
  set sum 0.0
  foreach value $all {
    set sum [expr {$sum + $value}]
  }
  set skew [expr {[lindex $all end] - [lindex $all 0]}]
  lappend lines [format "all %d sinks: min %.1f mean %.1f max %.1f ps, spread %.1f ps (limit %s ps)" \
    [llength $all] [lindex $all 0] [expr {$sum / [llength $all]}] [lindex $all end] $skew $max_skew]
  if {$skew > $max_skew} {
    set verdict FAIL
  }
}
lappend lines "CLOCK REPORT $verdict"
set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set handle [open $::env(REPORT) w]
  puts $handle $text
  close $handle
}
# PER PIN, ON REQUEST
if {[info exists ::env(PIN_REPORT)] && $::env(PIN_REPORT) ne ""} {
  set handle [open $::env(PIN_REPORT) w]
  puts $handle [join [lsort -real -index 0 $pin_lines] "\n"]
  close $handle
}
if {$verdict ne "PASS"} {
  exit 1
}
