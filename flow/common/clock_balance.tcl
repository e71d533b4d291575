# The tree builder leaves the top's branches unbalanced: on the 2:1 die its
# last level drives leaf buffers up to 170 um away, and the clock gates hang
# on the tree of the banks, so register arrivals spread over 200 to 290 ps.
# Each branch point (the register clock pins of one net, a clock gate, a
# hardened block's clock pin) is brought up to the latest branch's mean
# arrival by a chain of clock buffers in front of it, measured again after
# every pass. The chains drive the branch's own pins only, so a chain never
# delays another branch.
set balance_cell [lindex [get_lib_cells */$::env(CLOCK_BALANCE_CELL)] 0]
set balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
# The buffer next to a branch of more than four registers drives them all, so it is a strong one.
set driver_cell [lindex [get_lib_cells */$::env(CLOCK_BALANCE_DRIVER_CELL)] 0]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set block_delays $::env(CLOCK_BALANCE_BLOCK_DELAYS)
if {$balance_cell eq "" || $balance_master eq "NULL" || $driver_cell eq ""} {
  utl::error FLW 940 "clock balance: no cell $::env(CLOCK_BALANCE_CELL)"
}

# BRANCH POINTS
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# A register behind a clock gate is balanced at the gate's clock input, whose
# own subtree is balanced by the builder.
proc clock_gate_above {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set iterm [clock_input $inst]
    if {$iterm eq "NULL" || $cell eq ""} {
      return NULL
    }
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return $iterm
    }
  }
  return NULL
}

proc branch_points {block_delays} {
  set arrivals {}
  set terms {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $block_delays $master]} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict lappend arrivals $name [expr {$arrival + [dict get $block_delays $master]}]
      dict lappend terms $name $iterm
      continue
    }
    set gate [clock_gate_above $iterm]
    if {$gate ne "NULL"} {
      set name "[[$gate getInst] getName]/[[$gate getMTerm] getName]"
      dict lappend arrivals $name $arrival
      dict set terms $name $gate
      continue
    }
    set name "net [[$iterm getNet] getName]"
    dict lappend arrivals $name $arrival
    dict lappend terms $name $iterm
  }
  set points {}
  dict for {name values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    # Pins keep the timer's order: odb handles sort by their address, which changes from run to run.
    set unique {}
    foreach iterm [dict get $terms $name] {
      if {$iterm ni $unique} {
        lappend unique $iterm
      }
    }
    dict set points $name [list $unique [expr {$sum / [llength $values]}]]
  }
  return $points
}

# PASSES
# A chain buffer adds about 20 ps, more at the end of a long chain, so the
# first pass fills 70% of each deficit and later passes lengthen the chains
# by whole buffers until no point is short of the target by more than the
# tolerance. Filled at once, the longest chains overshot by up to 70 ps on
# the t10 placement.
#
# CLOCK_BALANCE_PARASITICS = global_routing balances once more after global route, with the layers
# the router gave each net: the router keeps only the non-leaf clock nets on the clock layers (M5
# and up) and routes the leaf nets with the signals, mostly on M2 to M4, while the placement
# estimate prices every clock wire as M5. On run t10 the branches moved by -41 to +10 ps between
# the tree stage and extraction, and the spread grew from 59.7 to 96.3 ps. Nets added by a pass
# have no global route until the next incremental route, so that mode makes one pass, filling each
# deficit by whole buffers without going over.
set parasitics placement
if {[info exists ::env(CLOCK_BALANCE_PARASITICS)] && $::env(CLOCK_BALANCE_PARASITICS) ne ""} {
  set parasitics $::env(CLOCK_BALANCE_PARASITICS)
}
if {$parasitics ni {placement global_routing}} {
  utl::error FLW 941 "clock balance: CLOCK_BALANCE_PARASITICS must be placement or global_routing"
}
set passes [expr {$parasitics eq "placement" ? 6 : 1}]
set unit_delay 20.0
set inserted 0
for {set pass 1} {$pass <= $passes} {incr pass} {
  set share [expr {$pass == 1 && $parasitics eq "placement" ? 0.7 : 1.0}]
  estimate_parasitics -$parasitics
  set points [branch_points $block_delays]
  if {$pass == 1} {
    set target -1.0e9
    dict for {name point} $points {
      set target [expr {max($target, [lindex $point 1])}]
    }
  }
  set added 0
  set short 0
  dict for {name point} $points {
    lassign $point iterms mean
    set deficit [expr {$target - $mean}]
    if {$deficit <= $tolerance} {
      continue
    }
    incr short
    set count [expr {int($share * ($deficit - $tolerance / 2.0) / $unit_delay)}]
    if {$count < 1 && $parasitics eq "placement"} {
      set count 1
    }
    if {$count < 1} {
      continue
    }
    set pins [lmap term $iterms {get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
    # The chain stands at the centre of the pins it drives.
    set sum_x 0
    set sum_y 0
    foreach term $iterms {
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $iterms]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $iterms]}]]]
    for {set index 0} {$index < $count} {incr index} {
      set cell $balance_cell
      if {$index == $count - 1 && [llength $pins] > 4} {
        set cell $driver_cell
      }
      insert_buffer -buffer_cell $cell -net [get_nets [[[lindex $iterms 0] getNet] getName]] -load_pins $pins \
        -location $location -buffer_name clock_balance
      incr added
    }
  }
  set inserted [expr {$inserted + $added}]
  utl::info FLW 942 [format "clock balance pass %d: target %.1f ps, %d of %d points short, %d buffers added" \
    $pass $target $short [dict size $points] $added]
  if {!$added} {
    break
  }
}
utl::info FLW 943 "clock balance: $inserted buffers in all"
