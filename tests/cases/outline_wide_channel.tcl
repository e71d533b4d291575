# Top with banks off the plan, which the outline check must refuse. Run with openroad -no_init -exit
# and GOOD_DB and BAD_DB set.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc move_bank {block name dx dy} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus LOCKED
}

# WIDE CHANNEL IN THE SOUTH ROW
# 10 um east, so the channel from u_bank_2 is 14 um wide.
move_bank $block u_bank_3 [expr {round(10.0 * $dbu)}] 0

# NORTH ROW OUT OF LINE
# Eight rows up, so the channel between the rows is 12.42 um wide.
move_bank $block u_bank_4 0 [expr {round(8 * 0.27 * $dbu)}]

# BANK LEFT FREE
[$block findInst u_bank_7] setPlacementStatus PLACED

write_db $::env(BAD_DB)
