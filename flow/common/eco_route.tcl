# Detailed route of a timing ECO (flow/common/eco.tcl) in a session of its own, from the database
# that the ECO wrote with the touched nets' wires removed (6_0_eco_unrouted.odb), then the fill. The
# result replaces 6_1_fill.odb.
#
# A detailed route can stop with DRT-1231 (a pin without an access point) on a pin of an untouched net
# whose access a new or moved cell has taken (bank ECO test e2, pass 2). Started again in the same
# session, after that net had lost its wires, the route began with the markers that the stopped pass
# had left in the router's own copy of the design and never removed them: run t14b stopped in pass 0
# at 187 violations and kept 187 for 24 passes, t14c stopped at 213 and kept 213 (both on
# u_order_sb/age_q[254]$_DFF_P_/SE). So this session does not start the router twice. On DRT-1231 it
# removes the wires of the net of each pin the error names, writes the database back to
# 6_0_eco_unrouted.odb and ends with FLW-0984; the make recipe then starts a new session, at most
# ECO_ROUTE_ATTEMPTS times in all. Any other error, or a DRT-1231 whose pin can't be found, ends the
# stage without FLW-0984.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_unrouted.odb 6_0_eco_unrouted.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set reroute all
if {[env_var_exists_and_non_empty ECO_REROUTE]} {
  set reroute $::env(ECO_REROUTE)
}
if {$reroute ni {touched all}} {
  error "eco_route.tcl: ECO_REROUTE must be touched or all, not $reroute"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
      && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 971 "timing ECO: $unrouted nets without wires before the detailed route"

# The router's own schedule runs its first three passes over every worker of the level, which
# costs as much as a full route even when only the touched nets lack wires (bank ECO test e2).
# With touched nets only, one such pass routes the nets without wires (rip-up mode 3, nets with
# wires kept), and the DRC-mode rows among rows 3 to 32 of the router's schedule repair the rest.
proc eco_detailed_route {reroute} {
  set report $::env(REPORTS_DIR)/eco_drc.rpt
  if {$reroute eq "all"} {
    detailed_route -output_drc $report -verbose 1
    return
  }
  set shape 8
  set marker 32
  set passes [list [list 7 0 3 $shape 0 $shape 0.95 3 1]]
  foreach offset {0 -1 -2 -3 -4 -5 -6} fixed {2 2 2 2 2 2 2} {
    lappend passes [list 7 $offset 8 $shape $marker [expr {$fixed * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4 -5 -6} fixed {3 3 3 3 3 4 4} {
    lappend passes [list 7 $offset 8 [expr {2 * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -4 -6} fixed {4 4 10 10 10 10} {
    lappend passes [list 7 $offset 8 [expr {4 * $shape}] $marker [expr {$fixed * $shape}] 0.95 0 0]
  }
  foreach offset {0 -1 -2 -3 -5 -6} fixed {10 10 10 10 50 50} {
    lappend passes [list 7 $offset 8 [expr {8 * $shape}] [expr {2 * $marker}] [expr {$fixed * $shape}] 0.95 0 0]
  }
  detailed_route -output_drc $report -verbose 1 -single_step_dr
  set pass 0
  foreach arguments $passes {
    drt::step_dr {*}$arguments
    set violations [detailed_route_num_drvs]
    utl::info FLW 974 "timing ECO: route pass $pass ($arguments), $violations violations"
    incr pass
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
}

set route_log $::env(OBJECTS_DIR)/eco_detailed_route.log
file delete $route_log
utl::teeFileBegin $route_log
set failed [catch {eco_detailed_route $reroute} message]
utl::teeFileEnd
if {$failed} {
  if {$message ne "DRT-1231"} {
    error "eco_route.tcl: detailed route failed: $message"
  }
  set file [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  set freed 0
  foreach {match pin} $pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "eco_route.tcl: unreadable pin in DRT-1231: $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route.tcl: DRT-1231 names $pin, whose instance is not in the database"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
    utl::info FLW 972 "timing ECO: DRT-1231 on $pin, net [expr {$net eq "NULL" ? "none" : [$net getName]}] routed again"
  }
  if {$freed == 0} {
    error "eco_route.tcl: DRT-1231 freed no wire"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  utl::info FLW 984 "timing ECO: $freed more nets without wires, detailed route to start again in a new session"
  exit 0
}

# The router ends without an error when violations are left (bank ECO test e3: 209 after its last
# pass, on gated clock nets it had kept), so the last count in its output decides.
set file [open $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $file]]
close $file
if {[llength $counts] == 0} {
  error "eco_route.tcl: the detailed route reported no violation count"
}
set violations [lindex $counts end]
if {$violations > 0} {
  error "eco_route.tcl: the detailed route left $violations violations ($::env(REPORTS_DIR)/eco_drc.rpt)"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 978 "timing ECO: 6_1_fill.odb written"
