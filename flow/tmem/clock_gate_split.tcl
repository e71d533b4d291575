# A clock gate whose registers span more than the tree's clustering diameter gets a copy for each
# part of its group, each placed at its part's centre. In run t9 the request gates' groups of 160
# registers spread over a bank's width and arrived up to 60 ps after the rest of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(CLOCK_GATE_SPAN_UM) * $dbu)}]
set split_count 0
set new_gates 0

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] [expr {$sum_y / $count - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $net]
  if {![llength $sinks]} {
    continue
  }

  # Parts along the longer side, of equal count
  set points [lmap iterm $sinks {list {*}[sink_point $iterm] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set span [expr {max($width, $height)}]
  set parts [expr {int(ceil(double($span) / $span_limit))}]
  if {[info exists ::env(CLOCK_GATE_PLACE_ONLY)] || $parts < 2 || [llength $sinks] < 2 * $::env(CLOCK_GATE_MIN_SINKS)} {
    place_at_centre $gate $sinks
    continue
  }
  set parts [expr {min($parts, [llength $sinks] / $::env(CLOCK_GATE_MIN_SINKS))}]
  set sorted [lsort -integer -index $axis $points]
  set size [expr {int(ceil([llength $sorted] / double($parts)))}]

  for {set part 0} {$part < $parts} {incr part} {
    set members [lmap point [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $point 2}]
    if {$part == 0} {
      place_at_centre $gate $members
      continue
    }
    set name "[$gate getName]_part$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "${name}_gclk"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $members
    incr new_gates
  }
  incr split_count
  utl::info FLW 930 [format "clock gate %s: %d registers over %.1f um, %d parts" [$gate getName] \
    [llength $sinks] [expr {double($span) / $dbu}] $parts]
}
global_connect
unset -nocomplain ::env(CLOCK_GATE_PLACE_ONLY)
utl::info FLW 931 "clock gates: $split_count split, $new_gates copies added"
