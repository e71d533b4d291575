# CLOCK TRUNK
# The builder roots the top's tree at the die's centre and routes its levels across the banks:
# on run t11 the clock of bank 2's request gate, at x = 82 um, went from the centre east to
# x = 360 um, through bank 2 to the south strip and back west, 560 um of wire, and arrived 45 ps
# later at global route than the placement estimate had it. Here the trunk is built as the
# specification's clocking section plans it: from the clock port on the west edge along the
# channel between the bank rows to the die's centre, then split in a balanced binary tree along
# the channel to CLOCK_TRUNK_TAPS taps (default 8) at equal spacing. Every clock sink goes to the
# tap of its slice of the die, and the builder makes a tree below each tap and each clock gate
# (-clk_nets), so no branch leaves its slice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps 8
if {[info exists ::env(CLOCK_TRUNK_TAPS)]} {
  set taps $::env(CLOCK_TRUNK_TAPS)
}
set levels [expr {int(round(log($taps) / log(2)))}]
if {1 << $levels != $taps} {
  utl::error FLW 960 "clock trunk: CLOCK_TRUNK_TAPS must be a power of two, not $taps"
}
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_DRIVER_CELL)]
if {$trunk_master eq "NULL"} {
  utl::error FLW 961 "clock trunk: no master $::env(CLOCK_BALANCE_DRIVER_CELL)"
}

# CHANNEL BETWEEN THE ROWS
set die [$block getDieArea]
set die_width [$die xMax]
set middle [expr {[$die yMax] / 2}]
set lower_top ""
set upper_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $middle && ($lower_top eq "" || [$box yMax] > $lower_top)} {
    set lower_top [$box yMax]
  }
  if {[$box yMin] >= $middle && ($upper_bottom eq "" || [$box yMin] < $upper_bottom)} {
    set upper_bottom [$box yMin]
  }
}
if {$lower_top eq "" || $upper_bottom eq ""} {
  utl::error FLW 962 "clock trunk: no channel between two rows of blocks"
}
set trunk_y [expr {($lower_top + $upper_bottom) / 2}]

# CLOCK PORT NET
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 963 "clock trunk: no clk port net"
}
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
if {[llength $sinks] == 0} {
  utl::error FLW 964 "clock trunk: the clk port drives no pin"
}

proc trunk_buffer {block master name x y input_net} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# A leg longer than CLOCK_TRUNK_SEGMENT_UM (default 60) gets evenly spaced repeaters, the same
# number on both legs of a split.
set segment [expr {60 * $dbu}]
if {[info exists ::env(CLOCK_TRUNK_SEGMENT_UM)]} {
  set segment [expr {$::env(CLOCK_TRUNK_SEGMENT_UM) * $dbu}]
}
proc trunk_leg {block master name from_x to_x y input_net segment} {
  set pieces [expr {max(1, int(ceil(abs(double($to_x) - $from_x) / $segment)))}]
  set net $input_net
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$from_x + ($to_x - $from_x) * $piece / $pieces}]
    set net [trunk_buffer $block $master ${name}_r$piece $x $y $net]
  }
  return [trunk_buffer $block $master $name $to_x $y $net]
}

# TRUNK
lassign [$clock_port getFirstPinLocation] found port_x port_y
set root_net [trunk_leg $block $trunk_master clktrunk_0 $port_x [expr {$die_width / 2}] $trunk_y $port_net $segment]
set frontier [list [list $root_net [expr {$die_width / 2}]]]
set count 1
for {set level 1} {$level <= $levels} {incr level} {
  set offset [expr {$die_width / (1 << ($level + 1))}]
  set next {}
  foreach node $frontier {
    lassign $node net x
    foreach child_x [list [expr {$x - $offset}] [expr {$x + $offset}]] {
      lappend next [list [trunk_leg $block $trunk_master clktrunk_$count $x $child_x $trunk_y $net $segment] $child_x]
      incr count
    }
  }
  set frontier $next
}

# SINKS TO THE TAPS
set slice [expr {double($die_width) / $taps}]
set moved 0
foreach iterm $sinks {
  if {[string match clktrunk_0* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set index [expr {min($taps - 1, max(0, int($x / $slice)))}]
  set tap_net [lindex $frontier $index 0]
  $iterm disconnect
  $iterm connect $tap_net
  incr moved
}

# TREES BELOW THE TAPS AND THE CLOCK GATES
set tree_nets {}
foreach node $frontier {
  lappend tree_nets [[lindex $node 0] getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
    }
  }
}
# One string of names, as the builder splits them, so escaped names keep their backslashes.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
utl::info FLW 965 [format "clock trunk: %d buffers along y = %.2f um, %d taps, %d sinks moved, %d nets for the builder" \
  $count [expr {double($trunk_y) / $dbu}] $taps $moved [llength $tree_nets]]
detailed_placement
