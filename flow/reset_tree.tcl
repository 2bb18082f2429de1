set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8

foreach inst [$block getInsts] {
  if { [string match reset_tree_* [$inst getName]] } {
    utl::error FLW 930 "reset tree: [$inst getName] exists, so the tree was built before"
  }
}

# synchronizer and test mux
set stages {}
foreach inst [$block getInsts] {
  if { [string match {u_core_reset.second_stage*} [$inst getName]] && [$inst findITerm Q] != "NULL" } {
    lappend stages $inst
  }
}
if { [llength $stages] != 1 } {
  utl::error FLW 931 "reset tree: [llength $stages] flops match u_core_reset.second_stage, not 1"
}
set stage_net [[[lindex $stages 0] findITerm Q] getNet]
set muxes {}
foreach iterm [$stage_net getITerms] {
  set pin [[$iterm getMTerm] getName]
  if { [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && ($pin == "A0" || $pin == "A1") } {
    lappend muxes [$iterm getInst]
  }
}
if { [llength $muxes] != 1 } {
  utl::error FLW 932 "reset tree: [llength $muxes] muxes take [$stage_net getName], not 1"
}
set mux [lindex $muxes 0]
set root_net [[$mux findITerm X] getNet]
if { $root_net == "NULL" || [llength [$root_net getBTerms]] > 0 } {
  utl::error FLW 933 "reset tree: the output of [$mux getName] is unconnected or a port"
}

# The release leaves the synchronizer through the test mux. Placement has buffered it already, so its
# buffers and inverter pairs are collected here, with the pins they reach.
set repeaters {}
set sinks {}
set pending [list $root_net 0]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set buffer [expr { $cell != "" && [get_property $cell is_buffer] }]
    set inverter [expr { $cell != "" && [get_property $cell is_inverter] }]
    if { !$buffer && !$inverter } {
      if { $inverted } {
        utl::error FLW 934 "reset tree: [$inst getName] takes the inverted release"
      }
      lappend sinks $iterm
      continue
    }
    if { [$inst isDoNotTouch] || [$net isDoNotTouch] } {
      utl::error FLW 934 "reset tree: [$inst getName] or its input net is dont_touch"
    }
    lappend repeaters $inst
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
        if { [llength [[$pin getNet] getBTerms]] > 0 } {
          utl::error FLW 934 "reset tree: [$inst getName] drives a port"
        }
        lappend pending [$pin getNet] [expr { $inverted ^ $inverter }]
      }
    }
  }
}
set resets 0
foreach iterm $sinks {
  if { [[$iterm getMTerm] getName] == "RESET_B" } {
    incr resets
  }
}
set others [expr { [llength $sinks] - $resets }]
set expected_resets 1324
utl::info FLW 935 "reset tree: [$mux getName] reaches $resets RESET_B pins and $others other pins\
  through [llength $repeaters] buffers and inverters"
if { abs($resets - $expected_resets) > 0.05 * $expected_resets || $others > $fanout_limit } {
  utl::error FLW 936 "reset tree: expected about $expected_resets RESET_B pins and at most $fanout_limit others"
}

# old repeaters out
foreach inst $repeaters {
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
      odb::dbNet_destroy [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
}

# Cuts {x y pin} items into groups of at most limit across the longer side of their box. Each half gets a
# count in proportion to the groups that it needs, so groups end up nearly full and a level of n loads has
# exactly ceil(n / limit) groups.
proc ::reset_tree_split { items limit } {
  set count [llength $items]
  if { $count <= $limit } {
    return [list $items]
  }
  set groups [expr { ($count + $limit - 1) / $limit }]
  set first [expr { ($count * ($groups / 2) + $groups - 1) / $groups }]
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  concat [::reset_tree_split [lrange $sorted 0 [expr { $first - 1 }]] $limit] \
    [::reset_tree_split [lrange $sorted $first end] $limit]
}

set depth 0
set count [llength $sinks]
while { $depth == 0 || $count > 1 } {
  set count [expr { ($count + $fanout_limit - 1) / $fanout_limit }]
  incr depth
}

# macros and their halos
set dbu [$block getDbUnitsPerMicron]
set halo {0 0}
if { [info exists ::env(MACRO_PLACE_HALO)] } {
  set halo $::env(MACRO_PLACE_HALO)
}
set halo_x [expr { round([lindex $halo 0] * $dbu) }]
set halo_y [expr { round([lindex $halo end] * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  }
}

# levels from the leaves up, each buffer at the centroid of its loads, out of the macros
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach cell $buffer_cells {
  set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
  if { [$db findMaster $cell] == "NULL" || $library_cell == "" || [get_property $library_cell dont_use] } {
    utl::error FLW 939 "reset tree: $cell is missing or dont_use"
  }
}
# the strongest buffer until sizing, so that each level is sized under sharp input edges
set master [$db findMaster [lindex $buffer_cells end]]
set items {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  lappend items [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}
set levels {}
set centers [dict create]
for { set level $depth } { $level >= 1 } { incr level -1 } {
  set index 0
  set next {}
  set buffers {}
  foreach group [::reset_tree_split $items $fanout_limit] {
    set x [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group])) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group])) }]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
        set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
          [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
      }
    }

    set name "reset_tree_L${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    dict set centers $name [list $x $y]
    lappend next [list $x $y [$buffer findITerm A]]
    lappend buffers $buffer
    incr index
  }
  lappend levels $buffers
  set items $next
}
[lindex $items 0 2] connect $root_net

proc ::reset_tree_place { buffer center } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  lassign $center x y
  set x [expr { min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach buffers $levels {
  foreach buffer $buffers {
    ::reset_tree_place $buffer [dict get $centers [$buffer getName]]
  }
}
global_connect

# Each buffer gets the smallest drive that keeps the slew at its loads within 0.35 ns at the slow corner,
# leaves first, so that a level is sized against the input pins of the level below as they will stay.
set slew_target 0.35
foreach buffers $levels {
  estimate_parasitics -placement
  foreach buffer $buffers {
    set loads [get_pins -of_objects [get_nets [[[$buffer findITerm X] getNet] getName]] -filter "direction == input"]
    foreach cell $buffer_cells {
      $buffer swapMaster [$db findMaster $cell]
      if { [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] <= $slew_target } {
        break
      }
    }
    ::reset_tree_place $buffer [dict get $centers [$buffer getName]]
  }
}
estimate_parasitics -placement

# every sink on a leaf, no net over the fanout limit
set leaves [lindex $levels 0]
foreach iterm $sinks {
  set net [$iterm getNet]
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver == "NULL" || [lsearch -exact $leaves [$driver getInst]] < 0 } {
    utl::error FLW 937 "reset tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is off the tree"
  }
}
set area 0.0
set names {}
foreach buffers $levels {
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    if { [$net getITermCount] - 1 > $fanout_limit } {
      utl::error FLW 937 "reset tree: [$buffer getName] drives more than $fanout_limit loads"
    }
    set master [$buffer getMaster]
    set area [expr { $area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    lappend names [$buffer getName] [$net getName]
  }
}
utl::info FLW 938 [format "reset tree: %d levels of %s buffers, %.1f um2, to %d pins" \
  $depth [join [lreverse [lmap buffers $levels { llength $buffers }]] /] $area [llength $sinks]]

# Repair resizes and rebuilds cells that a script put in, which turned this tree into long chains again, so
# the tree is kept as built.
set_dont_touch $names
