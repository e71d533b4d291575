# Usage: DATABASE=6_final.odb LIBS="standard-cell Liberty files" openroad -no_init -exit scripts/buffer_count.tcl

proc fail {message} {
  puts "BUFFER COUNT FAIL: $message"
  exit 1
}

foreach name {DATABASE LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(DATABASE) $::env(LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUS STRIPS
# Between each row's pin edge and the die edge, over the array's width. The rows are told apart by
# the banks' placed orientation (north row R0, south row MX).
set die [$block getDieArea]
set array_lx inf
set array_ux -inf
set south_pin_edge inf
set north_pin_edge -inf
set bank_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr bank_count
  set box [$inst getBBox]
  set array_lx [expr {min($array_lx, [$box xMin])}]
  set array_ux [expr {max($array_ux, [$box xMax])}]
  switch [$inst getOrient] {
    MX {set south_pin_edge [expr {min($south_pin_edge, [$box yMin])}]}
    R0 {set north_pin_edge [expr {max($north_pin_edge, [$box yMax])}]}
    default {fail "[$inst getName] is placed [$inst getOrient], neither R0 nor MX"}
  }
}
if {$bank_count == 0 || $south_pin_edge == inf || $north_pin_edge == -inf} {
  fail "no row of banks found in $::env(DATABASE)"
}
set strips [list \
  [list $array_lx [$die yMin] $array_ux $south_pin_edge] \
  [list $array_lx $north_pin_edge $array_ux [$die yMax]]]
foreach strip $strips side {south north} {
  lassign $strip lx ly ux uy
  puts [format "%s strip: (%.2f %.2f) to (%.2f %.2f) um, %.2f um tall" $side \
    [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] [expr {$ux / double($dbu)}] \
    [expr {$uy / double($dbu)}] [expr {($uy - $ly) / double($dbu)}]]
}

proc in_strip {inst} {
  global strips
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach strip $strips {
    lassign $strip lx ly ux uy
    if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
      return 1
    }
  }
  return 0
}

# KIND OF EACH BUFFER AND INVERTER
# The kind follows the prefix that the tool gave the instance, and the net it drives: a repair
# buffer on a clock net belongs to the tree. A prefix on a net type that it is not known for counts
# as unclassified. The timing ECO's clock buffers (clock_split_*, clock_leaf*, flow/common/eco.tcl)
# count with the tree.
set kinds {
  strip   "repeaters in the strips"
  repair  "other repair buffers"
  port    "port buffers"
  hold    "hold buffers"
  trunk   "clock trunk"
  tree    "clock tree"
  balance "clock balance"
  synth   "synthesis"
}
foreach {kind label} $kinds {
  foreach function {buffer inverter} {
    dict set counts $kind $function 0
  }
}
set unclassified {}
set functions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $functions $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" && [[$inst getMaster] getType] eq "CORE"} {
      fail "no Liberty cell for $master in LIBS"
    } elseif {$cell eq ""} {
      dict set functions $master other
    } elseif {[get_property $cell is_buffer]} {
      dict set functions $master buffer
    } elseif {[get_property $cell is_inverter]} {
      dict set functions $master inverter
    } else {
      dict set functions $master other
    }
  }
  set function [dict get $functions $master]
  if {$function eq "other"} {
    continue
  }

  # Dummy loads of the tree (clkload) drive nothing, so their input net gives the type.
  set net_type NONE
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net_type [[$iterm getNet] getSigType]
    }
  }
  if {$net_type eq "NONE"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net_type [[$iterm getNet] getSigType]
      }
    }
  }

  # The leaf name follows the last hierarchy separator that is not escaped.
  set leaf [lindex [regexp -inline {(?:^|[^\\])/([^/]*)$} [$inst getName]] 1]
  if {$leaf eq ""} {
    set leaf [$inst getName]
  }
  set kind ""
  if {[regexp {^_[0-9]+_$} $leaf]} {
    set kind synth
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|clock_split_|clock_leaf)} $leaf]} {
    if {$net_type eq "CLOCK"} {
      set kind tree
    }
  } elseif {[string match clktrunk* $leaf]} {
    if {$net_type eq "CLOCK"} {
      set kind trunk
    }
  } elseif {[string match clock_balance* $leaf]} {
    if {$net_type eq "CLOCK"} {
      set kind balance
    }
  } elseif {[regexp {^(place|wire|load_slew|max_length|max_cap|max_fanout|rebuffer|split)[0-9]} $leaf]} {
    if {$net_type eq "CLOCK"} {
      set kind tree
    } elseif {$net_type eq "SIGNAL"} {
      set kind [expr {[in_strip $inst] ? "strip" : "repair"}]
    }
  } elseif {[regexp {^hold[0-9]} $leaf]} {
    if {$net_type eq "SIGNAL"} {
      set kind hold
    }
  } elseif {[regexp {^(input|output)[0-9]} $leaf]} {
    if {$net_type eq "SIGNAL"} {
      set kind port
    }
  }
  if {$kind eq ""} {
    regsub {[0-9_]*$} $leaf {} prefix
    dict lappend unclassified "$prefix* ($function, $net_type net)" [$inst getName]
    continue
  }
  dict set counts $kind $function [expr {[dict get $counts $kind $function] + 1}]
}

# TABLE
set total_buffers 0
set total_inverters 0
puts [format "%-26s %8s %10s" kind buffers inverters]
foreach {kind label} $kinds {
  set buffers [dict get $counts $kind buffer]
  set inverters [dict get $counts $kind inverter]
  puts [format "%-26s %8d %10d" $label $buffers $inverters]
  incr total_buffers $buffers
  incr total_inverters $inverters
}
set other_count 0
if {[dict size $unclassified] > 0} {
  set other {buffer 0 inverter 0}
  dict for {pattern names} $unclassified {
    dict incr other [lindex [regexp -inline {\((buffer|inverter)} $pattern] 1] [llength $names]
    incr other_count [llength $names]
  }
  puts [format "%-26s %8d %10d" other [dict get $other buffer] [dict get $other inverter]]
  incr total_buffers [dict get $other buffer]
  incr total_inverters [dict get $other inverter]
}
puts [format "%-26s %8d %10d" total $total_buffers $total_inverters]

if {$other_count > 0} {
  dict for {pattern names} $unclassified {
    puts [format "unclassified %s: %d, e.g. %s" $pattern [llength $names] [lindex $names 0]]
  }
  fail "$other_count buffers and inverters of an unknown kind"
}
puts "BUFFER COUNT PASS: $total_buffers buffers and $total_inverters inverters classified"
