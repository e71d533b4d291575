# One repair buffer renamed to a prefix that buffer_count.tcl does not know; the count must fail on it
read_db $::env(DATABASE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^place[0-9]+$} [$inst getName]]} {
    $inst rename spare_buffer_1
    break
  }
}
write_db $::env(OUT)
