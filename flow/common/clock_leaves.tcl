# A leaf clock buffer placed far from the registers it drives is moved to their centre. In bank run r10
# the builder left leaf buffers 40 to 65 um from their 16 and 17 registers, and the long leaf wires
# broke sign-off's clock slew limit at the typical corner after routing. A net that drives mostly
# buffers is part of the trunk and stays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(CLOCK_LEAF_REACH_UM) * $dbu)}]
set moved 0

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] || [$inst isFixed]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y

  set sum_x 0
  set sum_y 0
  set count 0
  set far 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match {[BI][UN][FV]*} [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0 || 2 * $buffers > $count || $far <= $reach} {
    continue
  }

  set box [$inst getBBox]
  set x [expr {$sum_x / $count - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$sum_y / $count - ([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
  utl::info FLW 944 [format "clock leaf %s: %s moved to the centre of %d pins, %.1f um away at most before" \
    [$net getName] [$inst getName] $count [expr {double($far) / $dbu}]]
}
utl::info FLW 945 "clock leaves: $moved buffers moved"
