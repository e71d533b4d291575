# Timing ECO on a routed level: clock leaves over the slew limit get a
# buffer beside their far registers (ECO_CLOCK_PINS, from clock_slew_pins.tcl),
# the last setup and hold misses after extraction are repaired on the filled
# database, only new and resized cells move, and the touched nets lose their
# wires. The result, 6_0_eco_unrouted.odb, is routed and filled by
# flow/common/eco_route.tcl, which replaces 6_1_fill.odb, from which the
# flow's report and GDS steps run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
# The flow's stages set the platform's dont-use list themselves and load_design does not. Without it
# the top's first ECO (t11e) repaired slew with HB1xp67 delay cells, one of them 217 ps on rst_n.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Extracted per corner, as sign-off reads them, in a session of its own. Extraction puts every wire
# of the database it works on in path order, and the detailed router reads such wires back broken
# (bank ECO test e1: 342,696 violations in its first pass, then a crash), so this session keeps the
# router's own wires.
set_thread_count $::env(NUM_CORES)
set spef $::env(RESULTS_DIR)/eco_before.spef
set extract_script $::env(OBJECTS_DIR)/eco_extract.tcl
set file [open $extract_script w]
puts $file "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $spef"
close $file
file delete $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $extract_script \
  >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "eco.tcl: extraction wrote no $spef"
}
# Nets that the repair makes have no parasitics (EST-0027), so a new buffer's wire counts as none.
# A placement estimate ahead of the SPEF stops the repair with EST-0104 (inconsistent parasitics).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# CLOCK LEAVES
# Each listed net's listed pins are moved to a new buffer at their centre, so the long wire from the
# tree's buffer drives one input instead of the registers. With ECO_CLOCK_SPLIT = 1 the new buffer is
# a copy of the leaf's own buffer beside it in the tree: its input is the leaf buffer's input net, so
# the moved registers keep the tree's depth. The leaf net then loses pins without a new cell on it,
# so it is routed again with the touched nets (extra_nets).
set clock_buffers 0
set extra_nets {}
set clock_split 0
if {[env_var_exists_and_non_empty ECO_CLOCK_SPLIT]} {
  set clock_split $::env(ECO_CLOCK_SPLIT)
}
proc eco_split_leaf {block net_name pins location index} {
  upvar 1 extra_nets extra_nets
  # The list's net names are read as Tcl lists, which drops the netlist's escapes, so the leaf net is
  # taken from its pins.
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach pin $pins {
    if {[[sta::sta_to_db_pin $pin] getNet] ne $net} {
      error "eco.tcl: the listed pins of clock leaf $net_name are on more than one net"
    }
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco.tcl: clock leaf $net_name has no driving cell"
  }
  set leaf_buffer [$driver getInst]
  set master [$leaf_buffer getMaster]
  set input NULL
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      if {$input ne "NULL"} {
        error "eco.tcl: leaf driver [$leaf_buffer getName] of $net_name has more than one input"
      }
      set input $iterm
    }
  }
  if {$input eq "NULL" || [$master getType] ne "CORE"} {
    error "eco.tcl: leaf driver [$leaf_buffer getName] of $net_name is not a buffer"
  }
  # A second round finds the first round's names taken.
  set name clock_split_$index
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    incr index
    set name clock_split_$index
  }
  set split [odb::dbInst_create $block $master $name]
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  [$split findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$split findITerm [[$driver getMTerm] getName]] connect $split_net
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $split_net
  }
  lassign $location x y
  set x [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set y [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $split setLocation $x $y
  $split setPlacementStatus PLACED
  lappend extra_nets $net
  utl::info FLW 968 [format "clock leaf %s: %s (%s) beside %s, input %s" $net_name $name [$master getName] \
    [$leaf_buffer getName] [[$input getNet] getName]]
}
if {[env_var_exists_and_non_empty ECO_CLOCK_PINS]} {
  if {![file exists $::env(ECO_CLOCK_PINS)]} {
    error "eco.tcl: ECO_CLOCK_PINS $::env(ECO_CLOCK_PINS) does not exist"
  }
  set leaves {}
  set file [open $::env(ECO_CLOCK_PINS)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5} {
      error "eco.tcl: unreadable line in $::env(ECO_CLOCK_PINS): $line"
    }
    lassign $line net pin slew x y
    dict lappend leaves $net [list $pin $x $y]
  }
  close $file
  dict for {net members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach member $members {
      lassign $member pin x y
      lappend pins [get_pins $pin]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {$clock_split} {
      eco_split_leaf $block $net $pins $location $clock_buffers
    } else {
      insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $net] -load_pins $pins \
        -location $location -buffer_name clock_leaf
    }
    incr clock_buffers
    utl::info FLW 976 [format "clock leaf %s: %d pins to a buffer at (%.1f, %.1f)" $net [llength $pins] \
      {*}$location]
  }
}
utl::info FLW 977 "timing ECO: $clock_buffers clock leaf buffers"

# CLOCK SPREAD
# With ECO_CLOCK_SPREAD_PS set, registers whose clock arrives later than the earliest arrival plus
# that spread less ECO_CLOCK_SPREAD_MARGIN_PS (default 5) are brought earlier by taking out a buffer
# that the flow's clock balance put ahead of them (clock_balance*, flow/common/clock_balance.tcl):
# the nearest one upstream whose whole fan-out cone then still arrives at least the margin after the
# earliest arrival (a bank counts as one register at its pin arrival plus its insertion delay), and
# whose cone holds no other hardened block pin. A removed buffer's loads move to its
# input net, which is routed again with the touched nets. Arrivals are the late rising arrivals of
# this session, the slow corner with the extracted parasitics; the banks count with their pin arrival
# plus ECO_BLOCK_INSERTION_PS, their insertion delay at that corner. ECO_CLOCK_SPREAD_MAX bounds the
# removals (default 200; top run t14 stopped at the earlier 40 with 70.8 ps left).
# The step ends at the latest register with no such buffer: in t14b, 23 removals ahead of earlier
# registers left the spread at 68.2 ps, set by the 80 registers of a bank request gate whose chain
# (u_req_xbar/gen_bank[0].u_request_gate/clock_balance*) the step did not recognise by its name.
# Only a chain link that drives one pin is taken out. Taking out the chain's last buffer hands its
# registers to the link above, and their whole leaf net is routed again: in t14, 24 registers over
# 59 um came back at 77.9 ps of slew at TT, on a leaf that had been under 55 ps.
proc eco_clock_cone {cell} {
  # register clock pins and block pins in the clock fan-out of cell
  set sinks {}
  set blocks 0
  set frontier [list $cell]
  while {[llength $frontier]} {
    set next {}
    foreach c $frontier {
      foreach out [get_pins -of_objects $c -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          if {[dict exists $::eco_register_arrival [get_full_name $load]]} {
            lappend sinks [get_full_name $load]
          } elseif {[[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock]} {
            incr blocks
          } else {
            lappend next [get_cells -of_objects $load]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $sinks $blocks]
}
proc eco_clock_arrivals {} {
  set ::eco_register_arrival {}
  set floor ""
  set latest ""
  foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "eco.tcl: no clock arrival at [get_full_name $pin]"
    }
    if {[[$inst getMaster] isBlock]} {
      set arrival [expr {$arrival + $::env(ECO_BLOCK_INSERTION_PS)}]
    }
    dict set ::eco_register_arrival [get_full_name $pin] $arrival
    if {$floor eq "" || $arrival < $floor} {
      set floor $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $floor $latest]
}
proc eco_clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}
if {[env_var_exists_and_non_empty ECO_CLOCK_SPREAD_PS]} {
  if {![env_var_exists_and_non_empty ECO_BLOCK_INSERTION_PS]} {
    error "eco.tcl: ECO_CLOCK_SPREAD_PS needs ECO_BLOCK_INSERTION_PS"
  }
  set spread_margin 5.0
  if {[env_var_exists_and_non_empty ECO_CLOCK_SPREAD_MARGIN_PS]} {
    set spread_margin $::env(ECO_CLOCK_SPREAD_MARGIN_PS)
  }
  set spread_max 200
  if {[env_var_exists_and_non_empty ECO_CLOCK_SPREAD_MAX]} {
    set spread_max $::env(ECO_CLOCK_SPREAD_MAX)
  }
  lassign [eco_clock_arrivals] floor latest
  utl::info FLW 980 [format "clock spread before: %.1f to %.1f ps, %.1f ps (limit %s ps)" $floor $latest \
    [expr {$latest - $floor}] $::env(ECO_CLOCK_SPREAD_PS)]
  set removed 0
  set refused {}
  while {$removed < $spread_max} {
    set cap [expr {$floor + $::env(ECO_CLOCK_SPREAD_PS) - $spread_margin}]
    # registers still over the cap
    set late {}
    dict for {name arrival} $::eco_register_arrival {
      if {$arrival > $cap} {
        lappend late [list $name $arrival]
      }
    }
    # Only the latest register decides the spread.
    set late [lsort -real -decreasing -index 1 $late]
    set done 0
    foreach entry [lrange $late 0 0] {
      lassign $entry name arrival
      set pin [get_pins $name]
      for {set level 0} {$level < 40} {incr level} {
        set cell [eco_clock_driver $pin]
        if {$cell eq ""} {
          break
        }
        set cell_name [get_full_name $cell]
        # A chain in front of a clock gate takes the gate's module into its name.
        if {[regexp {(^|/)clock_balance[0-9]+$} $cell_name] && [lsearch -exact $refused $cell_name] < 0} {
          set in_pin [get_pins -of_objects $cell -filter "direction==input"]
          set out_pin [get_pins -of_objects $cell -filter "direction==output"]
          set delay [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
          lassign [eco_clock_cone $cell] sinks blocks
          set earliest ""
          foreach sink $sinks {
            set a [dict get $::eco_register_arrival $sink]
            if {$earliest eq "" || $a < $earliest} {
              set earliest $a
            }
          }
          set out_loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out_pin] -filter "direction==input"]]
          if {$out_loads == 1 && $blocks == 0 && [llength $sinks] && $earliest - $delay >= $floor + $spread_margin} {
            set inst [sta::sta_to_db_inst $cell]
            set in_iterm [sta::sta_to_db_pin $in_pin]
            set out_iterm [sta::sta_to_db_pin $out_pin]
            set in_net [$in_iterm getNet]
            set out_net [$out_iterm getNet]
            if {[llength [$out_net getBTerms]]} {
              error "eco.tcl: balance buffer $cell_name drives a port"
            }
            foreach iterm [$out_net getITerms] {
              if {$iterm ne $out_iterm} {
                $iterm disconnect
                $iterm connect $in_net
              }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            lappend extra_nets $in_net
            incr removed
            utl::info FLW 981 [format "clock spread: %s removed (%.1f ps), %d registers from %.1f ps, ahead of %s at %.1f ps" \
              $cell_name $delay [llength $sinks] $earliest $name $arrival]
            set done 1
            break
          }
          lappend refused $cell_name
        }
        # upstream through the cell's clock input
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set next ""
        foreach in $inputs {
          if {[get_property $in lib_pin_name] in {A CLK}} {
            set next $in
          }
        }
        if {$next eq ""} {
          break
        }
        set pin $next
      }
    }
    if {!$done} {
      break
    }
    lassign [eco_clock_arrivals] floor latest
  }
  lassign [eco_clock_arrivals] floor latest
  utl::info FLW 982 [format "clock spread after %d removals: %.1f to %.1f ps, %.1f ps" $removed $floor $latest \
    [expr {$latest - $floor}]]
}

# SLEW AND TIMING
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
set setup_margin 0
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
repair_timing -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin
report_worst_slack -max
report_worst_slack -min

# Cells that were there keep their place; new and resized ones are legalized.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# ROUTING
# Every net on a new or resized cell loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
# The router keeps the wires of every routed net through its first three passes and routes only
# the nets without wires, so ECO_REROUTE = touched removes only the touched nets' wires. Its third
# pass can still stop with DRT-1231 on a pin of an untouched net (bank ECO test e2), so the default
# is all: every signal and clock wire is removed and the whole level is routed again.
set reroute all
if {[env_var_exists_and_non_empty ECO_REROUTE]} {
  set reroute $::env(ECO_REROUTE)
}
if {$reroute ni {touched all}} {
  error "eco.tcl: ECO_REROUTE must be touched or all, not $reroute"
}
if {$reroute eq "all"} {
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend touched $net
    }
  }
} else {
  # Wires of nets with a non-default rule, read back by the router, kept spacing violations at the
  # clock gates' outputs that no pass repaired (bank ECO test e3), so those nets are routed again too.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
      incr ndr_nets
    }
  }
  utl::info FLW 969 "timing ECO: $ndr_nets nets with a non-default rule added to the touched nets"
}
foreach net $extra_nets {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 970 "timing ECO: [llength $touched] nets routed again ($reroute)"
global_route -end_incremental

# The incremental global route also removes the wires of the other nets it routes again.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 971 "timing ECO: $unrouted nets without wires before the detailed route"
# The detailed route runs in a session of its own (flow/common/eco_route.tcl), started by the make
# recipe from the database written here, so that a route that stops with DRT-1231 can start again in
# a new session (see that script for the reason).
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco_unrouted.sdc
utl::info FLW 983 "timing ECO: edits written to 6_0_eco_unrouted.odb, $unrouted nets without wires"
