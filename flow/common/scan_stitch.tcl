set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set first_port 0
if {[info exists ::env(SCAN_CHAIN_OFFSET)]} {
  set first_port $::env(SCAN_CHAIN_OFFSET)
}
set band_height 5.4
if {[info exists ::env(SCAN_BAND_HEIGHT)]} {
  set band_height $::env(SCAN_BAND_HEIGHT)
}
set band [expr {round($band_height * $dbu)}]

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      utl::error FLW 921 "scan stitch: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  utl::error FLW 922 "scan stitch: no scan flops"
}
set chain_length [expr {int(ceil($flop_count / double($chain_count)))}]
if {$chain_length > $chain_limit} {
  utl::error FLW 923 "scan stitch: $flop_count flops need chains of $chain_length, over $chain_limit"
}

# CHAIN ORDER
# The flops are split into vertical strips of equal count, one chain a strip.
# Each chain runs as a serpentine from the north edge down through bands.
proc serpentine {flops band} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {-([lindex $flop 1] / $band)}] $flop
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# With SCAN_ORDER_BY_CLOCK, the flops are first grouped by the clock gate that drives them and by
# tiles of the tree's clustering diameter, so that a chain runs through one clock branch before it
# moves on. A shift path between branches meets their skew, which hold repair after the tree must
# cover with buffers. The groups follow each other from the west, nearest first.
proc clock_key {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return free
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return free
  }
  return [[$driver getInst] getName]
}

if {[info exists ::env(SCAN_ORDER_BY_CLOCK)] && $::env(SCAN_ORDER_BY_CLOCK)} {
  set tile [expr {round($::env(SCAN_CLOCK_TILE_UM) * $dbu)}]
  set groups {}
  foreach flop $flops {
    lassign $flop x y inst
    dict lappend groups [list [clock_key $inst] [expr {$x / $tile}] [expr {$y / $tile}]] $flop
  }
  set centres {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $key]
  }

  set remaining [lsort -integer -index 0 $centres]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set sequence [serpentine [dict get $groups [lindex $current 2]] $band]
  while {[llength $remaining]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $remaining]} {incr index} {
      set centre [lindex $remaining $index]
      set distance [expr {abs([lindex $centre 0] - [lindex $current 0]) + abs([lindex $centre 1] - [lindex $current 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend sequence {*}[serpentine [dict get $groups [lindex $current 2]] $band]
  }
  utl::info FLW 926 "scan stitch: [dict size $groups] clock groups"

  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend chains [lrange $sequence [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  }
} else {
  set by_x [lsort -integer -index 0 $flops]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $by_x [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    lappend chains [serpentine $strip $band]
  }
}

# PORT NETS
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 924 "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties scan_out low; synthesis may have put buffers after the tie.
proc constant_cells {net} {
  set cells {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $cells
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match TIE* $master]} {
      return $cells
    }
    if {![string match BUF* $master]} {
      utl::error FLW 925 "scan stitch: [$net getName] is driven by [$inst getName] ($master), not by a tie"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc remove_unloaded {cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return
      }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# STITCH
set chain $first_port
foreach order $chains {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [constant_cells [port_net $block "scan_out\[$chain\]"]]
  $port disconnect
  $port connect $previous
  remove_unloaded $constant
  utl::info FLW 920 "scan stitch: chain $chain has [llength $order] flops"
  incr chain
}
