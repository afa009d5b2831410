# Partition shifted north, a bad input of the channel check

foreach name {SHIFT_IN SHIFT_OUT SHIFT_INSTANCE SHIFT_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "shift_partition: $name is not set"
    exit 1
  }
}
read_db $::env(SHIFT_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(SHIFT_INSTANCE)]
if {$inst eq "NULL"} {
  puts "shift_partition: no instance $::env(SHIFT_INSTANCE)"
  exit 1
}

# move the partition, its wires stay where they are
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round($::env(SHIFT_UM) * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus $status
puts "shift_partition: $::env(SHIFT_INSTANCE) moved $::env(SHIFT_UM) um north"
write_db $::env(SHIFT_OUT)
