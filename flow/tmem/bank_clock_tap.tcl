# BANK CLOCK TAPS
# A bank's registers see its clock pin's arrival plus the bank's own insertion delay (its Liberty
# view's max_clock_tree_path, about 194 ps at SS). Left on the tree, the banks' pins arrive with the
# registers, and the branch balance then delays every register branch by the bank's insertion delay
# (run t11 at the tree stage: target 764 ps, 1,568 balance buffers). Here, as the specification's
# clocking section plans it, each bank's clock pin is taken off the clock before the tree is built
# and hung afterwards on a tree net that arrives about one bank insertion delay ahead of the
# registers, through a buffer of its own beside the pin. The branch balance then tops up the banks
# and the registers alike.
#
# BANK_CLOCK_TAP_PHASE = detach (before clock_tree_synthesis) or attach (after it, ahead of the long-
# wire repair and the balance). BANK_CLOCK_TAP_MARGIN_PS (default 40): the tap is chosen that much
# early, since the balance can add delay but not take it away.
set block [ord::get_db_block]
set tap_master_name $::env(CLOCK_BALANCE_DRIVER_CELL)
set tap_margin 40.0
if {[info exists ::env(BANK_CLOCK_TAP_MARGIN_PS)]} {
  set tap_margin $::env(BANK_CLOCK_TAP_MARGIN_PS)
}
# The bank's clock pin (BANK_CLOCK_PIN, default clk).
set bank_clock_pin clk
if {[info exists ::env(BANK_CLOCK_PIN)]} {
  set bank_clock_pin $::env(BANK_CLOCK_PIN)
}
set bank_master_name [lindex $::env(CLOCK_BALANCE_BLOCK_DELAYS) 0]
set bank_insertion [lindex $::env(CLOCK_BALANCE_BLOCK_DELAYS) 1]
if {$bank_insertion eq "" || ![string is double $bank_insertion]} {
  utl::error FLW 950 "bank clock taps: no insertion delay in CLOCK_BALANCE_BLOCK_DELAYS ($::env(CLOCK_BALANCE_BLOCK_DELAYS))"
}

if {$::env(BANK_CLOCK_TAP_PHASE) eq "detach"} {
  # Hooks run inside a procedure, so the list is global for the later hook.
  set ::bank_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master_name} {
      continue
    }
    set iterm [$inst findITerm $bank_clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::bank_clock_pins [list [$inst getName] $bank_clock_pin]
    $iterm disconnect
  }
  if {[llength $::bank_clock_pins] == 0} {
    utl::error FLW 951 "bank clock taps: no clock pin of $bank_master_name found"
  }
  utl::info FLW 952 "bank clock taps: [llength $::bank_clock_pins] bank clock pins taken off the clock"
  return
}

if {$::env(BANK_CLOCK_TAP_PHASE) ne "attach"} {
  utl::error FLW 953 "bank clock taps: BANK_CLOCK_TAP_PHASE must be detach or attach"
}
if {![info exists ::bank_clock_pins] || [llength $::bank_clock_pins] == 0} {
  utl::error FLW 954 "bank clock taps: attach without a detach"
}
set tap_master [[ord::get_db] findMaster $tap_master_name]
if {$tap_master eq "NULL"} {
  utl::error FLW 955 "bank clock taps: no master $tap_master_name"
}

# REGISTER ARRIVAL
# The balance brings every register branch up to the latest one, so the banks aim at the latest
# register clock pin less their insertion delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest -1.0e9
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set aim [expr {$latest - $bank_insertion - $tap_margin}]

# TAP NETS
# Clock nets ahead of every clock gate: reached from the clock port through buffers only.
proc ungated_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        lappend nets [list $net NULL]
      }
      continue
    }
    set upstream $driver
    set ungated 1
    while {$upstream ne "NULL"} {
      set inst [$upstream getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || ![get_property $cell is_buffer]} {
        set ungated 0
        break
      }
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq "NULL"} {
        set ungated 0
        break
      }
      set upstream [[$input getNet] getFirstOutput]
    }
    if {$ungated} {
      lappend nets [list $net $driver]
    }
  }
  return $nets
}

proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# A tap costs its buffer (about 25 ps) and about 0.6 ps a micron of wire between the tap net and
# the bank's pin (M5 and M6 at the tree's buffer spacing).
set dbu [$block getDbUnitsPerMicron]
set candidates [ungated_clock_nets $block]
set index 0
foreach entry $::bank_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net driver
    if {$driver eq "NULL"} {
      set arrival 0.0
    } else {
      set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
    }
    set distance [net_distance $net $pin_x $pin_y]
    if {$distance eq ""} {
      continue
    }
    set estimate [expr {$arrival + 25.0 + 0.6 * $distance / $dbu}]
    if {$estimate > $aim} {
      continue
    }
    if {$best eq "" || $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
      set best_distance [expr {$distance / $dbu}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "bank clock taps: no tree net early enough for $inst_name (aim [format %.1f $aim] ps)"
  }
  set buffer [odb::dbInst_create $block $tap_master "clkbuf_bank_$index"]
  set net [odb::dbNet_create $block "clknet_bank_$index"]
  $net setSigType CLOCK
  $buffer setSourceType TIMING
  $buffer setLocation [expr {$pin_x - [$tap_master getWidth] / 2}] $pin_y
  $buffer setPlacementStatus PLACED
  foreach buffer_iterm [$buffer getITerms] {
    if {[$buffer_iterm isInputSignal]} {
      $buffer_iterm connect $best
    } elseif {[$buffer_iterm isOutputSignal]} {
      $buffer_iterm connect $net
    }
  }
  $iterm connect $net
  utl::info FLW 957 [format "bank clock taps: %s on clkbuf_bank_%d from %s, %.1f um away, estimate %.1f ps for an aim of %.1f ps" \
    $inst_name $index [$best getName] $best_distance $best_estimate $aim]
  incr index
}
set ::bank_clock_pins {}
detailed_placement
