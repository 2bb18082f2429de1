# tracks and their usage per gcell and routing layer, as the global route left them in its database
read_db $::env(ROUTE_ODB)

set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  puts "gcell usage: FAIL, $::env(ROUTE_ODB) holds no gcell grid"
  exit 1
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set layers {}
foreach layer [[$block getTech] getLayers] {
  if { [$layer getRoutingLevel] > 0 } {
    lappend layers $layer
  }
}

set dbu [$block getDbUnitsPerMicron]
set out [open $::env(USAGE_CSV) w]
set header {x y}
foreach layer $layers {
  lappend header [$layer getName]_capacity [$layer getName]_usage
}
puts $out [join $header ,]
for { set column 0 } { $column < [llength $columns] } { incr column } {
  for { set row 0 } { $row < [llength $rows] } { incr row } {
    set line [list [expr { double([lindex $columns $column]) / $dbu }] [expr { double([lindex $rows $row]) / $dbu }]]
    foreach layer $layers {
      lappend line [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]
    }
    puts $out [join $line ,]
  }
}
close $out
puts "gcell usage: [llength $columns] x [llength $rows] gcells, [llength $layers] layers, $::env(USAGE_CSV)"
