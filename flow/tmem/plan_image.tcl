# Labels exist only in a GUI session, so a plain session would leave them out without an error.
if {![gui::enabled]} {
  utl::error FLW 916 "run with openroad -gui and QT_QPA_PLATFORM=offscreen"
}

read_db $::env(IMAGE_DB)

set bank_lef $::env(TMEM_BANK_LEF)
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {abs([$die dx] / double($dbu) - $die_width) > 0.01 || abs([$die dy] / double($dbu) - $die_height) > 0.01} {
  utl::error FLW 914 "die [$die dx] x [$die dy] does not match the outline derived from $bank_lef"
}

# Every box of the picture is a region of this session, filled in a highlight colour (0 green,
# 1 yellow, 2 cyan, 3 magenta, 4 red, 7 blue) or in the plain region colour (-1). The session
# never writes the database. The GUI's own macro fill breaks into grey blocks at some scales, so
# the banks are drawn this way as well.
proc box {name lx ly ux uy group} {
  upvar block block dbu dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  if {$group >= 0} {
    select -type Region -name $name -highlight $group
  }
}

gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Misc/Regions" color "#b4bcc8"

# BANKS AND THEIR PIN EDGES
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmem_bank"} {
    continue
  }
  set name [$inst getName]
  set bank [$inst getBBox]
  set lx [expr {[$bank xMin] / double($dbu)}]
  set ly [expr {[$bank yMin] / double($dbu)}]
  set ux [expr {[$bank xMax] / double($dbu)}]
  set uy [expr {[$bank yMax] / double($dbu)}]
  box $name $lx $ly $ux $uy -1
  add_label -position [list [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]] -anchor center -size 11 -color black $name

  set pin_uy -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin_uy [expr {max($pin_uy, [[$iterm getBBox] yMax] / double($dbu))}]
    }
  }
  if {$pin_uy > ($ly + $uy) / 2} {
    box ${name}_pins $lx [expr {$uy - 1.5}] $ux $uy 7
  } else {
    box ${name}_pins $lx $ly $ux [expr {$ly + 1.5}] 7
  }
  incr banks
}
if {$banks != 8} {
  utl::error FLW 915 "expected eight tmem_bank instances, found $banks"
}

# FENCES
# The flow releases its fences before legalization, so they are drawn again from the outline. A
# database from before that still holds them, and highlighting those would draw their members too.
set core_uy [expr {$die_height - $core_margin}]
box request_fence $request_fence_lx $core_margin $request_fence_ux $core_uy 2
box order_fence $order_fence_lx $order_fence_ly $order_fence_ux $order_fence_uy 1
box return_fence $return_fence_lx $core_margin $return_fence_ux $core_uy 0

# REGION LABELS
set row_channel_y [expr {$south_row_y + $bank_height + $channel_y / 2}]
set array_x [expr {$west_width + $array_width / 2}]
set north_strip_y [expr {($north_row_y + $bank_height + $die_height) / 2}]
add_label -position [list [expr {$west_width / 2}] [expr {$die_height - 12}]] -anchor center -size 11 -color black "west region"
add_label -position [list [expr {($order_fence_lx + $order_fence_ux) / 2}] $row_channel_y] -anchor center -size 10 -color black "scoreboard"
add_label -position [list [expr {$request_fence_lx - 1}] 40] -anchor "right center" -size 10 -color black "request crossbar →"
add_label -position [list $array_x [expr {$south_row_y / 2}]] -anchor center -size 11 -color black "south strip"
add_label -position [list $array_x $north_strip_y] -anchor center -size 11 -color black "north strip"
add_label -position [list $array_x $row_channel_y] -anchor center -size 8 -color black "row channel"
add_label -position [list [expr {$return_fence_lx - 1}] [expr {$die_height - 12}]] -anchor "right center" -size 10 -color black "east region, return selection →"

# PIN GROUPS
# Each access and return bus is four ports wide, port 0 in the low bits, and each scan bus four
# chains a bank.
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set pin_groups {}
set group_color {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regexp {^(\w+?)(?:\[(\d+)\])?$} [$bterm getName] -> bus bit
  if {[regexp {^(req|rsp)_} $bus -> interface]} {
    set port [expr {$bit / ([dict get $bus_width $bus] / 4)}]
    set group [expr {$port < 2 ? "${interface}_ ports 0, 1" : "${interface}_ ports 2, 3"}]
    dict set group_color $group 7
  } elseif {[regexp {^(ord_|grant_|clk$|rst_n$)} $bus]} {
    set group [expr {[string match grant_* $bus] ? "grant_" : "ord_, clk, rst_n"}]
    dict set group_color $group 4
  } elseif {[string match scan_* $bus]} {
    # scan_en shares the band of the top's south chains (bits 35:32)
    set chain [expr {$bus eq "scan_en" ? 8 : $bit / 4}]
    set group "scan [expr {4 * $chain + 3}]:[expr {4 * $chain}]"
    if {$chain == 8} {
      append group ", scan_en"
    }
    dict set group_color $group 3
  } else {
    set group $bus
    dict set group_color $group 4
  }
  dict lappend pin_groups $group $bterm
}

# A bar just outside the die edge over each group's pins, and its name beyond the bar
set index 0
dict for {group bterms} $pin_groups {
  set lx 1e9
  set ly 1e9
  set ux -1e9
  set uy -1e9
  foreach bterm $bterms {
    set pin [$bterm getBBox]
    set lx [expr {min($lx, [$pin xMin] / double($dbu))}]
    set ly [expr {min($ly, [$pin yMin] / double($dbu))}]
    set ux [expr {max($ux, [$pin xMax] / double($dbu))}]
    set uy [expr {max($uy, [$pin yMax] / double($dbu))}]
  }
  set color [dict get $group_color $group]
  set x [expr {($lx + $ux) / 2}]
  set y [expr {($ly + $uy) / 2}]
  if {$ux < 1.0} {
    box pins_$index -4 $ly -1 $uy $color
    add_label -position [list -6 $y] -anchor "right center" -size 9 -color black $group
  } elseif {$lx > $die_width - 1.0} {
    box pins_$index [expr {$die_width + 1}] $ly [expr {$die_width + 4}] $uy $color
    add_label -position [list [expr {$die_width + 6}] $y] -anchor "left center" -size 9 -color black $group
  } elseif {$uy < 1.0} {
    box pins_$index $lx -4 $ux -1 $color
    add_label -position [list $x -6] -anchor "top center" -size 9 -color black $group
  } else {
    box pins_$index $lx [expr {$die_height + 1}] $ux [expr {$die_height + 4}] $color
    add_label -position [list $x [expr {$die_height + 6}]] -anchor "bottom center" -size 9 -color black $group
  }
  incr index
}
gui::clear_selections

# PICTURE
save_image -width 900 -area [list -85 -22 [expr {$die_width + 85}] [expr {$die_height + 22}]] \
  -display_option {Nets/* false} \
  -display_option {Instances/* false} \
  -display_option {Instances/*/* false} \
  -display_option {Instances/*/*/* false} \
  -display_option {Instances/*/*/*/* false} \
  -display_option {{Shape Types/Pin Names} false} \
  $::env(IMAGE_PNG)
