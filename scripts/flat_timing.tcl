proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {text} {
  puts $text
  puts $::report $text
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL  $reason"
}

proc finish {} {
  say [format "time  %d s" [expr {[clock seconds] - $::started}]]
  if {[llength $::failures]} {
    say "FLAT TIMING FAIL ([llength $::failures]): [join $::failures {; }]"
    close $::report
    exit 1
  }
  say "FLAT TIMING PASS"
  close $::report
  exit 0
}

# Runs a tool command with its messages captured into the report. An error, or a warning when
# warnings count, fails the run.
proc run {label script {warnings_fail 1}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set log [sta::redirect_string_end]
  puts -nonewline $::report $log
  set warnings [regexp -all -line {^Warning} $log]
  if {$code} {
    fail "$label: $message"
    return 0
  }
  if {$warnings_fail && $warnings} {
    set first [lindex [regexp -all -inline -line {^Warning.*$} $log] 0]
    fail "$label: $warnings warnings ($first)"
    return 0
  }
  return 1
}

proc ps {seconds} {
  return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# INPUTS
set started [clock seconds]
set project [file normalize [file join [file dirname [info script]] ..]]
set level [setting LEVEL tmem]
set corner [setting CORNER slow]
set mode [setting SIGNOFF_MODE func]
set platform [setting PLATFORM_DIR $project/build/platform/asap7]
set bank_module tmem_bank
set bank_results $project/build/tmem_bank/results/asap7/tmem_bank/base
set top_results $project/build/tmem/results/asap7/tmem/base
set bank_netlist [setting BANK_NETLIST $bank_results/6_final.v]
set bank_spef [setting BANK_SPEF $bank_results/6_final.spef]
set top_netlist [setting TOP_NETLIST $top_results/6_final.v]
set top_spef [setting TOP_SPEF $top_results/6_final.spef]
set sdc [setting SDC $project/constraints/$level.sdc]
set banks [setting BANKS {u_bank_0 u_bank_1 u_bank_2 u_bank_3 u_bank_4 u_bank_5 u_bank_6 u_bank_7}]
set unannotated_limit [setting UNANNOTATED_LIMIT 0]
set path_count [setting PATH_COUNT 3]
set report_file [setting REPORT $project/build/flat_timing/${level}_${mode}_${corner}.rpt]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures {}

set top_region top
if {$level eq "tmem_bank"} {
  set top_region tmem_bank
  set banks {}
  set top_netlist $bank_netlist
  set top_spef $bank_spef
  set bank_netlist ""
}
say "flat timing  level $level  mode $mode  corner $corner"
if {$level ni {tmem tmem_bank} || $corner ni {slow fast} || $mode ni {func shift}} {
  fail "LEVEL, CORNER or SIGNOFF_MODE not one of tmem|tmem_bank, slow|fast, func|shift"
  finish
}

# LIBRARIES
# Standard cells as the flow reads them (one release of each family, LVT and RVT), and the bank's macro.
set corner_tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {LVT RVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner_tag}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "no single Liberty file for $family $flavour $corner_tag in $platform/lib/NLDM"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib

# FILES
set inputs [list Liberty $libraries "$top_region netlist" $top_netlist SDC $sdc]
if {$level eq "tmem"} {
  lappend inputs "bank netlist" $bank_netlist "bank SPEF" $bank_spef
}
if {$top_spef ne "none"} {
  lappend inputs "$top_region SPEF" $top_spef
}
foreach {kind paths} $inputs {
  foreach path $paths {
    if {![file readable $path]} {
      fail "missing $kind $path"
    }
  }
}
if {[llength $failures]} {
  finish
}
say "netlists     [join [concat $bank_netlist $top_netlist] {, }]"
say "constraints  $sdc"

# LINK
# No black boxes: a bank whose module is missing stops the link instead of timing as an empty cell.
foreach library $libraries {
  run "read_liberty [file tail $library]" {read_liberty $library} 0
}
if {$bank_netlist ne ""} {
  run "read_verilog bank" {read_verilog $bank_netlist}
}
run "read_verilog top" {read_verilog $top_netlist}
if {![run "link_design $level" {link_design -no_black_boxes $level}]} {
  finish
}

# BANKS ON THEIR NETLIST
set bank_cells {}
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {$instance eq ""} {
    fail "bank instance $bank not found in $level"
    continue
  }
  set reference [get_property $instance ref_name]
  set cells [get_cells -quiet $bank/*]
  if {$reference ne $bank_module || ![get_property $instance is_hierarchical] || ![llength $cells]} {
    fail "bank instance $bank ($reference) is not linked to the netlist of $bank_module"
    continue
  }
  dict set bank_cells $bank $cells
}
set others [get_cells -quiet -filter "ref_name == $bank_module" *]
if {[llength $others] != [llength $banks]} {
  fail "[llength $others] instances of $bank_module, expected [llength $banks]"
}
if {[dict size $bank_cells]} {
  set sizes [lsort -unique [lmap {bank cells} $bank_cells {llength $cells}]]
  say "banks        [dict size $bank_cells] linked to the netlist, [join $sizes /] cells each"
}
if {[llength $failures]} {
  finish
}

# PARASITICS
# The top's SPEF goes first. Each bank's SPEF then joins its nets to the top's across the bank's pins,
# whereas a top SPEF read last replaces the joined nets and leaves the bank side out of them.
# A run without the top's SPEF serves development on a placed top and can never pass.
if {$top_spef eq "none"} {
  fail "no top SPEF (placement-stage development run)"
  say "parasitics   the top's nets carry pin loads only"
} else {
  run "read_spef $top_region" {read_spef $top_spef}
  say "parasitics   $top_spef"
}
foreach bank $banks {
  run "read_spef $bank" {read_spef -path $bank $bank_spef}
}
if {[llength $banks]} {
  say "parasitics   $bank_spef on [join $banks {, }]"
}

# ANALYSIS
# An error in any step below ends the run as a failure, with the tool's message.
if {[catch {
  # ANNOTATION
  # A driver with no load has no wire to extract (the tree's dummy loads), so only loaded drivers count.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts -nonewline $report $annotation
  set section ""
  set unannotated [dict create $top_region 0]
  set partial [dict create $top_region 0]
  foreach bank $banks {
    dict set unannotated $bank 0
    dict set partial $bank 0
  }
  set unloaded 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    set region [lindex [split $name /] 0]
    if {![dict exists $unannotated $region]} {
      set region $top_region
    }
    if {$section eq "unannotated"} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
        continue
      }
    }
    dict incr $section $region
  }
  say "annotation   loaded drivers unannotated: [join [lmap {region count} $unannotated {string cat $region " " $count}] {, }]"
  say "annotation   partially annotated: [join [lmap {region count} $partial {string cat $region " " $count}] {, }]; $unloaded drivers without load"
  dict for {region count} $unannotated {
    if {$region eq $top_region && $top_spef eq "none"} {
      continue
    }
    if {$count > $unannotated_limit} {
      fail "SPEF of $region left $count loaded nets unannotated (limit $unannotated_limit)"
    }
  }
  set partial_total [tcl::mathop::+ {*}[dict values $partial]]
  if {$top_spef ne "none" && $partial_total} {
    fail "$partial_total nets partially annotated, so a SPEF did not join its nets"
  }

  # CONSTRAINTS
  # The bank's constraints derate its macro by 10%, because the macro has a typical view only. The
  # top's constraints name no macro, so the same derate is set here.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  run "read_sdc [file tail $sdc]" {read_sdc $sdc}
  run "macro derate" {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
  }

  foreach {clock reference} [array get ::clock_arrival::chosen] {
    say "reference    port budgets count from [lindex [split $clock ,] 1]"
  }

  # SLACK
  set setup_worst [sta::worst_slack_cmd max]
  set hold_worst [sta::worst_slack_cmd min]
  say "setup        WNS [ps $setup_worst] ps  TNS [ps [sta::total_negative_slack_cmd max]] ps"
  say "hold         WNS [ps $hold_worst] ps  TNS [ps [sta::total_negative_slack_cmd min]] ps"
  if {$setup_worst < 0} {
    fail "setup slack [ps $setup_worst] ps"
  }
  if {$hold_worst < 0} {
    fail "hold slack [ps $hold_worst] ps"
  }

  # CHECKS
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained_text [sta::redirect_string_end]
  puts -nonewline $report $unconstrained_text
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $unconstrained_text -> unconstrained
  say "endpoints    $unconstrained unconstrained"
  if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints"
  }

  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set violations_text [sta::redirect_string_end]
  puts -nonewline $report $violations_text
  set violations [dict create "max slew" 0 "max capacitance" 0 "max fanout" 0]
  set section ""
  foreach line [split $violations_text \n] {
    if {[dict exists $violations $line]} {
      set section $line
    } elseif {$section ne "" && [string match "*(VIOLATED)" $line]} {
      dict incr violations $section
    }
  }
  say "electrical   [dict get $violations {max slew}] slew, [dict get $violations {max capacitance}] capacitance, [dict get $violations {max fanout}] fanout violations"

  # WORST PATHS BY CLASS
  # Paths inside a bank and paths of the top alone are sorted by the worst path to each endpoint. The
  # crossings are found through the banks' pins (at the bank alone, from its inputs and to its
  # outputs), so each one is reported even where another path to its endpoint is worse.
  if {$level eq "tmem_bank"} {
    set crossings [list "into a bank" [list -from [all_inputs]] "out of a bank" [list -to [all_outputs]]]
  } else {
    set bank_inputs {}
    set bank_outputs {}
    foreach bank [dict keys $bank_cells] {
      foreach pin [get_pins -quiet $bank/*] {
        if {[get_property $pin direction] eq "output"} {
          lappend bank_outputs $pin
        } elseif {[get_property $pin lib_pin_name] ne "clk"} {
          lappend bank_inputs $pin
        }
      }
    }
    set crossings [list "into a bank" [list -through $bank_inputs] "out of a bank" [list -through $bank_outputs]]
  }

  proc region {pin} {
    set name [get_full_name $pin]
    set first [lindex [split $name /] 0]
    if {[dict exists $::bank_cells $first]} {
      return $first
    }
    if {$::level eq "tmem_bank" && [get_ports -quiet $name] eq ""} {
      return $::level
    }
    return top
  }

  # Path ends are gone once the next search runs, so each is kept as its slack, start and end.
  proc ends {paths} {
    return [lmap path $paths {
      list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
    }]
  }

  proc show {class end} {
    lassign $end slack start finish
    say [format "  %-14s %8.1f ps  %s -> %s" $class $slack [get_full_name $start] [get_full_name $finish]]
  }

  set inside_worst {}
  foreach {check delay} {setup max hold min} {
    set classes [dict create "inside a bank" {} "top only" {}]
    foreach end [ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]] {
      lassign $end slack start finish
      set from [region $start]
      set to [region $finish]
      if {$from eq "top" && $to eq "top"} {
        dict lappend classes "top only" $end
      } elseif {$from eq $to} {
        dict lappend classes "inside a bank" $end
        if {![dict exists $inside_worst $from $check] || $slack < [lindex [dict get $inside_worst $from $check] 0]} {
          dict set inside_worst $from $check [list $slack [get_full_name $finish]]
        }
      }
    }
    say "worst $check paths"
    foreach {class ranked} $classes {
      set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
      if {![llength $ranked]} {
        if {$level eq "tmem"} {
          say [format "  %-14s no path" $class]
        }
        continue
      }
      foreach end $ranked {
        show $class $end
      }
      lassign [lindex $ranked 0] slack start finish
      puts $report "\n$check, $class, worst path"
      sta::redirect_string_begin
      report_checks -from $start -to $finish -path_delay $delay -fields {fanout cap slew} -digits 1
      puts -nonewline $report [sta::redirect_string_end]
    }
    foreach {class selection} $crossings {
      set ranked [ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count $path_count \
        -endpoint_path_count 1 -unique_paths_to_endpoint]]
      if {![llength $ranked]} {
        say [format "  %-14s no path" $class]
        continue
      }
      foreach end $ranked {
        show $class $end
      }
      puts $report "\n$check, $class, worst path"
      sta::redirect_string_begin
      report_checks {*}$selection -path_delay $delay -fields {fanout cap slew} -digits 1
      puts -nonewline $report [sta::redirect_string_end]
    }
  }

  # INSIDE EACH BANK
  # The figures to compare with the bank timed alone
  say "inside each bank, worst setup and hold"
  foreach bank [lsort -dictionary [dict keys $inside_worst]] {
    set figures {}
    foreach check {setup hold} {
      lassign [expr {[dict exists $inside_worst $bank $check] ? [dict get $inside_worst $bank $check] : {}}] slack end
      lappend figures [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $end
    }
    lassign $figures setup setup_end hold hold_end
    say [format "  %-10s setup %8s ps  hold %8s ps at %s" $bank $setup $hold $hold_end]
  }
} message]} {
  catch {sta::redirect_string_end}
  fail "stopped: $message"
}

finish
