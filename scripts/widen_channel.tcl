# Memory pair channel widened, a bad input of the channel check

foreach name {WIDEN_IN WIDEN_OUT WIDEN_MEMORY WIDEN_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "widen_channel: $name is not set"
    exit 1
  }
}
read_db $::env(WIDEN_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the named memory and the nearest macro east of it at the same height
set west NULL
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $::env(WIDEN_MEMORY)} {
    set west $inst
  }
}
if {$west eq "NULL"} {
  puts "widen_channel: no instance $::env(WIDEN_MEMORY)"
  exit 1
}
set west_box [$west getBBox]
set east NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $west} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$west_box xMax] || [$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} continue
  if {$east eq "NULL" || [$box xMin] < [[$east getBBox] xMin]} {
    set east $inst
  }
}
if {$east eq "NULL"} {
  puts "widen_channel: no macro east of $::env(WIDEN_MEMORY)"
  exit 1
}
set edge [[$east getBBox] xMin]
set width [expr {$edge - [$west_box xMax]}]
set shift [expr {round($::env(WIDEN_UM) * $dbu) - $width}]
if {$shift <= 0} {
  puts "widen_channel: the channel is already [expr {double($width) / $dbu}] um wide"
  exit 1
}

# Move every instance and row that starts at or east of the channel's east
# edge, and widen the die by the same. Wires stay where they are.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMin] < $edge} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus $status
  incr moved
}
set rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] < $edge} continue
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set sites [$row getSiteCount]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $shift}] $y $orient $direction $sites $spacing
  incr rows
}
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]

puts [format "widen_channel: channel east of %s widened from %.3f to %.3f um, %d instances and %d rows moved %.3f um east" \
  $::env(WIDEN_MEMORY) [expr {double($width) / $dbu}] $::env(WIDEN_UM) $moved $rows [expr {double($shift) / $dbu}]]
write_db $::env(WIDEN_OUT)
