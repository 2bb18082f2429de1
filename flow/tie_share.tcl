# shared tie cells at the memories
# The flow gives every tied input its own tie cell, which at the memories' BIST and delay pins is 852 cells along
# their bottom edges. Neighbouring pins of one memory share a tie cell here, up to the fanout limit of 8, and the
# spare tie cells go.
set block [ord::get_db_block]
set group_size 8
set removed 0
set kept 0

set shared {}
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master != "sg13g2_tielo" && $master != "sg13g2_tiehi" } {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { $iterm != $output } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set load [lindex $loads 0]
  set memory [$load getInst]
  if { ![[$memory getMaster] isBlock] } {
    continue
  }
  set box [$load getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  dict lappend groups "[$memory getName] $master" [list $x $inst $net $load]
}

foreach key [dict keys $groups] {
  set pins [lsort -integer -index 0 [dict get $groups $key]]
  for { set first 0 } { $first < [llength $pins] } { incr first $group_size } {
    set group [lrange $pins $first [expr { $first + $group_size - 1 }]]
    set middle [lindex $group [expr { [llength $group] / 2 }]]
    lassign $middle -> tie net
    foreach pin $group {
      lassign $pin -> other other_net load
      if { $other == $tie } {
        continue
      }
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $other
      odb::dbNet_destroy $other_net
      incr removed
    }
    lappend shared [$tie getName] [$net getName]
    incr kept
  }
}
if { $kept == 0 } {
  utl::error FLW 940 "tie cells: no memory pin has a tie cell of its own"
}
utl::info FLW 941 "tie cells: $kept shared at the memories, $removed removed"

# repair gives each memory pin its own tie cell again unless they are kept
set_dont_touch $shared
