# Database with one cell moved

read_db $::env(MOVE_IN)
set block [ord::get_db_block]

# take the first placed logic cell, as the DEF copy does
set moved ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![regexp {FILLER|TAPCELL|DECAP} $master]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "move_cell: no placed logic cell in $::env(MOVE_IN)"
  exit 1
}

# move it one site (0.054 um) east
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site}] $y
write_db $::env(MOVE_OUT)
puts "move_cell: [$moved getName] ($master) moved from ($x, $y) to ([expr {$x + $site}], $y) in $::env(MOVE_OUT)"
