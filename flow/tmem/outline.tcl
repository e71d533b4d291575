# BANK OUTLINE
if {![info exists bank_lef]} {
  set bank_lef [lindex $argv 0]
}
set lef_file [open $bank_lef]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {MACRO\s+tmem_bank\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> bank_width bank_height]} {
  error "outline.tcl: no SIZE for tmem_bank in $bank_lef"
}

# ARRAY
set site_width 0.054
set row_height 0.27
set channel_x 4.0                   ;# between columns: supplies and clock branches only
set channel_y 10.0                  ;# between rows: clock trunk, metadata and grant pipelines
set strip_min 36.0                  ;# bus strip between each row's pin edge and the die edge
set east_width 18.0                 ;# return selection and grant registers
set core_margin 1.08
set bank_halo 2.0                   ;# rows stop this far from a bank
set column_pitch [expr {ceil(($bank_width + $channel_x) / $site_width) * $site_width}]
set row_pitch [expr {ceil(($bank_height + $channel_y) / $row_height) * $row_height}]
set array_width [expr {3 * $column_pitch + $bank_width}]
set array_height [expr {$row_pitch + $bank_height}]

# WEST FENCES
# Cell areas after scan swap. The request crossbar and configuration stand in a strip against the
# array over the full height, and the scoreboard in a square west of it, centred on the row channel
# that takes its grants east. Both are filled to about half, which leaves room for repair and for
# the wide buses. The 40-entry scoreboard placed 4,418 um2 of cells in its fence, against 1,944 um2
# at 24 entries (run t17), so its area is scaled from the 24-entry figure of 1,980 um2 to keep the
# fill at which that fence closed.
set request_cell_area 1710.0
set order_cell_area 4499.0
set west_fill 0.5
set port_band 3.0                   ;# along each side edge, outside the fences, for port buffers
set fence_gap 2.0                   ;# between fences, and between a fence and a bank's row halo

# DIE, 2:1 LONG WEST TO EAST
# The strips set the height unless the west fence needs a wider die.
set die_height [expr {2 * ceil($strip_min / $row_height) * $row_height + ceil($array_height / $row_height) * $row_height}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_height [expr {$die_height - 2 * $core_margin}]
  set request_width [expr {ceil($request_cell_area / $west_fill / $core_height / $site_width) * $site_width}]
  set order_side [expr {ceil(sqrt($order_cell_area / $west_fill) / $row_height) * $row_height}]
  set west_min [expr {$core_margin + $port_band + $order_side + $request_width + 2 * $fence_gap + $bank_halo}]
  set height_for_width [expr {($west_min + $array_width + $east_width) / 2.0}]
  set die_height [expr {max($die_height, ceil($height_for_width / $row_height) * $row_height)}]
}
set die_width [expr {2 * $die_height}]
set west_width [expr {floor(($die_width - $array_width - $east_width) / $site_width) * $site_width}]
set south_row_y [expr {floor(($die_height - $array_height) / 2.0 / $row_height) * $row_height}]
set north_row_y [expr {$south_row_y + $row_pitch}]
set strip_south $south_row_y
set strip_north [expr {$die_height - $north_row_y - $bank_height}]

# BANK ORIGINS, LOWER LEFT OF THE PLACED OUTLINE
set bank_origins {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_width + $column * $column_pitch}]
  dict set bank_origins $column [list $x $south_row_y MX]
  dict set bank_origins [expr {$column + 4}] [list $x $north_row_y R0]
}
set array_east [expr {$west_width + $array_width}]

# FENCES
# The request fence stands against the banks, so the request crossing is the array's length, and the
# wire from the west pins to the skid registers is the one that stretches.
set request_fence_ux [expr {$west_width - $bank_halo - $fence_gap}]
set request_fence_lx [expr {$request_fence_ux - $request_width}]
set order_fence_ux [expr {$request_fence_lx - $fence_gap}]
set order_fence_lx [expr {$order_fence_ux - $order_side}]
set order_fence_ly [expr {round(($south_row_y + $bank_height + $channel_y / 2 - $order_side / 2) / $row_height) * $row_height}]
set order_fence_uy [expr {$order_fence_ly + $order_side}]
set return_fence_lx [expr {$array_east + $bank_halo + $fence_gap}]
set return_fence_ux [expr {$die_width - $core_margin - $port_band}]

# Printed for make: die, then core, as lower-left and upper-right corners in um
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  puts [format "0 0 %.3f %.3f %.3f %.3f %.3f %.3f" $die_width $die_height $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}
