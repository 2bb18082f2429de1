# crosstalk ECO on the routed database of release 1.2

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/eco_crosstalk.rpt w]
set ::eco_report_channel $report

proc ::eco_report { text } {
  puts $::eco_report_channel $text
  puts "eco: $text"
}

proc ::eco_um { value } {
  format %.2f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# release snapshot
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc ::net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
proc ::net_wire { net } {
  set wire [$net getWire]
  expr { $wire == "NULL" ? "none" : "[$wire getLength] [$wire count]" }
}
set ::release_nets [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set ::release_nets [$net getName] [list [::net_pins $net] [::net_wire $net]]
}
set release_nets $::release_nets
::eco_report "start: [dict size $release_cells] cells, [dict size $release_nets] signal nets"

# estimate on the global routes
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
global_route -start_incremental

# rows and their fill and decap cells
set rows [$block getRows]
set ::row_height [[[lindex $rows 0] getSite] getHeight]
set ::site_width [[[lindex $rows 0] getSite] getWidth]
set ::spacers_taken 0
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { [llength $macros] != 6 } {
  utl::error FLW 970 "eco: [llength $macros] memories, 6 expected"
}

# fill and decap cells by row
proc ::spacer_index { } {
  set ::spacer_rows [dict create]
  set ::row_orients [dict create]
  foreach row [[ord::get_db_block] getRows] {
    dict set ::row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "CORE_SPACER" } {
      set box [$inst getBBox]
      dict lappend ::spacer_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  dict for {y items} $::spacer_rows {
    dict set ::spacer_rows $y [lsort -integer -index 0 $items]
  }
}

# candidate rows, nearest first
proc ::rows_beside { iterm count } {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  if { [$pin yMin] == [$macro yMin] } {
    set ys [lsort -integer -decreasing -unique [lmap y [dict keys $::row_orients] {
      expr { $y + $::row_height <= [$macro yMin] ? $y : [continue] } }]]
  } elseif { [$pin yMax] == [$macro yMax] } {
    set ys [lsort -integer -increasing -unique [lmap y [dict keys $::row_orients] {
      expr { $y >= [$macro yMax] ? $y : [continue] } }]]
  } else {
    utl::error FLW 978 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on neither the bottom nor the top edge"
  }
  set first [lindex $ys 0]
  set rows {}
  foreach y [lrange $ys 0 [expr { $count - 1 }]] {
    lappend rows $y [expr { abs($first - $y) }]
  }
  return $rows
}
proc ::rows_about { y_wanted count } {
  set rows {}
  foreach y [dict keys $::row_orients] {
    set distance [expr { abs($y - $y_wanted) }]
    if { $distance <= $count * $::row_height } {
      lappend rows $y $distance
    }
  }
  return $rows
}

proc ::claim_site { inst x rows } {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach {y cost_y} $rows {
    if { ![dict exists $::spacer_rows $y] } {
      continue
    }
    set run_start ""
    set run_end ""
    foreach item [concat [dict get $::spacer_rows $y] [list [list -1 -1 ""]]] {
      lassign $item low high
      if { $run_start != "" && $low == $run_end } {
        set run_end $high
        continue
      }
      if { $run_start != "" && $run_end - $run_start >= $width } {
        set left [expr { min(max($x - $width / 2, $run_start), $run_end - $width) }]
        set left [expr { $run_start + (($left - $run_start) / $::site_width) * $::site_width }]
        set cost [expr { abs($left + $width / 2 - $x) + $cost_y }]
        if { $best == "" || $cost < [lindex $best 0] } {
          set best [list $cost $y $left]
        }
      }
      set run_start $low
      set run_end $high
    }
  }
  if { $best == "" } {
    utl::error FLW 971 "eco: no free sites for [$inst getName] in the rows searched"
  }
  lassign $best cost y left
  set kept {}
  foreach item [dict get $::spacer_rows $y] {
    lassign $item low high spacer
    if { $high > $left && $low < $left + $width } {
      odb::dbInst_destroy $spacer
      incr ::spacers_taken
    } else {
      lappend kept $item
    }
  }
  dict set ::spacer_rows $y $kept
  $inst setOrient [dict get $::row_orients $y]
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
  return $cost
}

proc ::pin_x { iterm } {
  set box [$iterm getBBox]
  expr { ([$box xMin] + [$box xMax]) / 2 }
}

proc ::tie_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 972 "eco: [$inst getName] has no output"
}

::spacer_index

# 1. own ties for functional pins
set ::functional_patterns {A_BM* A_DLY A_BIST_EN}
proc ::functional_pin { iterm } {
  set name [[$iterm getMTerm] getName]
  foreach pattern $::functional_patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
set ::new_cells {}
set tie_count 0
set kept_ties 0
set bist_shared [dict create]
set shared_nets [dict create]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    if { [llength [$net getITerms]] > 2 } {
      dict set shared_nets [$net getName] $net
    }
  }
}
set ::new_ties {}
dict for {name net} $shared_nets {
  # shared ties are dont_touch in the release
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set tie [[$net getFirstOutput] getInst]
  set tie_x [expr { [lindex [$tie getLocation] 0] + [[$tie getMaster] getWidth] / 2 }]
  set functional {}
  set others 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [::functional_pin $iterm] } {
      lappend functional $iterm
    } else {
      incr others
      dict incr bist_shared [[$iterm getMTerm] getName]
    }
  }
  # the release tie keeps its nearest pin
  if { $others == 0 } {
    set nearest [lindex [lsort -integer -index 1 [lmap iterm $functional {
      list $iterm [expr { abs([::pin_x $iterm] - $tie_x) }] }]] 0 0]
    set functional [lsearch -all -inline -not -exact $functional $nearest]
    incr kept_ties
  }
  foreach iterm $functional {
    set macro [$iterm getInst]
    set master [$tie getMaster]
    incr tie_count
    set cell [odb::dbInst_create $block $master "eco_tie_$tie_count"]
    set tie_net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
    $tie_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $tie_net
    [::tie_output $cell] connect $tie_net
    ::claim_site $cell [::pin_x $iterm] [::rows_beside $iterm 20]
    lappend ::new_cells $cell
    lappend ::new_ties $cell $tie_net
  }
  $net setDoNotTouch $held
}
::eco_report "ties: $tie_count tie cells added, $kept_ties release ties kept for one functional pin each"
set bist_kinds [dict create]
dict for {pin count} $bist_shared {
  regsub {\[.*} $pin "" kind
  dict incr bist_kinds $kind $count
}
::eco_report "ties: [tcl::mathop::+ 0 {*}[dict values $bist_shared]] BIST pins keep their shared ties, read only while A_BIST_EN is high: $bist_kinds"

# 2. reset nets, through the test mux
set reset_nets [dict create]
set reset_cells [dict create]
set reset_pins {RESET_B SET_B}
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact $reset_pins [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] != "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
}
set muxes {}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { [dict exists $reset_nets [$net getName]] } {
    continue
  }
  dict set reset_nets [$net getName] $net
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set repeater [expr { $cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) }]
  set mux [string match sg13g2_mux2_* $master]
  if { !$repeater && !$mux } {
    continue
  }
  if { $repeater } {
    dict set reset_cells [$inst getName] $inst
  } else {
    lappend muxes [$inst getName]
  }
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      lappend pending [$pin getNet]
    }
  }
}
if { [llength $muxes] == 0 } {
  utl::error FLW 973 "eco: the trace from the reset pins passed no test mux"
}
::eco_report "reset: [dict size $reset_nets] nets and [dict size $reset_cells] buffers ahead of set and reset pins, through the muxes [lsort $muxes]"

# The reset nets over the estimate's aim on release 1.2 are repaired with every other cell and net held. The
# reset tree is dont_touch in the release and is held again after the repair.
set ::mended {reset_tree_L3_14_net reset_tree_L2_2_net reset_tree_L2_1_net reset_tree_L3_17_net}
foreach name $::mended {
  if { ![dict exists $reset_nets $name] } {
    utl::error FLW 977 "eco: $name is not ahead of a set or reset pin"
  }
}

# reset_tree_L4_123 lies 400 um from the rest of reset_tree_L3_14_net, across two memories. It moves to
# reset_tree_L3_17_net, which stands near it and is under the fanout limit.
foreach {load_name net_name} {reset_tree_L4_123 reset_tree_L3_17_net} {
  set load [$block findInst $load_name]
  set target [$block findNet $net_name]
  if { $load == "NULL" || $target == "NULL" || [$target getITermCount] >= 9 } {
    utl::error FLW 979 "eco: $load_name can't move to $net_name"
  }
  set pin [$load findITerm A]
  set source [$pin getNet]
  set held [list [$load isDoNotTouch] [$source isDoNotTouch] [$target isDoNotTouch]]
  foreach object [list $load $source $target] {
    $object setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $target
  foreach object [list $load $source $target] flag $held {
    $object setDoNotTouch $flag
  }
  ::eco_report "reset: $load_name moved from [$source getName] to $net_name"
}
set ::reset_new_nets {}
proc ::mend_reset { names round } {
  set block [ord::get_db_block]
  set held_nets {}
  set held_cells {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held [dict create]
  foreach object [concat $held_nets $held_cells] {
    dict set held $object 1
  }
  set kept {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 977 "eco: no net $name to mend"
    }
    set driver [[$net getFirstOutput] getInst]
    foreach object [list $net $driver] {
      if { ![dict exists $held $object] } {
        lappend kept $object
      }
      $object setDoNotTouch 0
    }
  }
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -cap_margin $::env(ECO_CROSSTALK_CAP_MARGIN)
  foreach object [concat $held_nets $held_cells] {
    $object setDoNotTouch 0
  }
  foreach object [concat $::new_ties $kept] {
    $object setDoNotTouch 1
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells_before $name] } {
      incr changed
      lappend ::new_cells $inst
      lassign [$inst getLocation] x y
      set cost [::claim_site $inst [expr { $x + [[$inst getMaster] getWidth] / 2 }] [::rows_about $y 20]]
      ::eco_report "reset, round $round: added [$inst getName] [[$inst getMaster] getName],\
        [::eco_um $cost] um from the repair's place"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend ::reset_new_nets [[$iterm getNet] getName]
        }
      }
    } elseif { [dict get $cells_before $name] != [[$inst getMaster] getName] } {
      incr changed
      lappend ::resized_cells $inst
      ::eco_report "reset, round $round: resized $name [dict get $cells_before $name] -> [[$inst getMaster] getName]"
    }
  }
  return $changed
}
set ::resized_cells {}
::mend_reset $::mended 1

# 3. pin buffers for memory inputs near the slew aim
# Pins within 5% of the aim (0.6 of the macro's limit) are buffered too, because new wires beside them can take
# them over it.
set slew_aim_share [expr { 0.95 * 0.6 }]
set address_buffers 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    sta::redirect_string_begin
    report_check_types -max_slew -net [$net getName] -max_count 1000 -digits 4 -corner slow
    set text [sta::redirect_string_end]
    set found 0
    foreach line [split $text "\n"] {
      lassign $line pin limit slew
      if { $pin == $pin_name && [string is double -strict $limit] && [string is double -strict $slew] } {
        set found 1
        if { $slew > $slew_aim_share * $limit } {
          set buffer [insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins [list [get_pins $pin_name]] \
            -buffer_name eco_pin_buf -net_name eco_pin_net]
          set inst [$block findInst [get_full_name $buffer]]
          ::claim_site $inst [::pin_x $iterm] [::rows_beside $iterm 20]
          lappend ::new_cells $inst
          incr address_buffers
          ::eco_report "memory: $pin_name slew $slew ns, over [format %.3f [expr { $slew_aim_share * $limit }]], buffered by [$inst getName]"
        }
      }
    }
    if { !$found } {
      utl::error FLW 974 "eco: no slew or limit for $pin_name"
    }
  }
}
::eco_report "memory: $address_buffers inputs buffered"

# unwire changed nets
proc ::unwire_changed { } {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $::release_nets $name] || [lindex [dict get $::release_nets $name] 0] != [::net_pins $net] } {
      incr touched
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $touched
}
::unwire_changed
global_route -end_incremental

# later repair rounds
for { set round 2 } { $round <= 3 } { incr round } {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set changed [::mend_reset [lsort -unique [concat $::mended $::reset_new_nets]] $round]
  set touched [::unwire_changed]
  global_route -end_incremental
  ::eco_report "reset, round $round: $changed cells added or resized"
  if { $changed == 0 } {
    break
  }
}

# placement check
::eco_report "placement: $::spacers_taken fill and decap cells taken out"
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $release_cells $name] && [lindex [dict get $release_cells $name] 1] != [$inst getLocation] } {
    incr moved
    ::eco_report "placement: release cell $name moved"
  }
}
if { $moved > 0 } {
  utl::error FLW 975 "eco: legalization moved $moved cells of the release"
}

# distance from the memory pins
set distances {}
foreach inst $::new_cells {
  if { ![string match eco_tie_* [$inst getName]] && ![string match eco_pin_buf* [$inst getName]] } {
    continue
  }
  set output [::tie_output $inst]
  set pin_box ""
  foreach iterm [[$output getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set pin_box [$iterm getBBox]
    }
  }
  set cell_box [$inst getBBox]
  lappend distances [expr { abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
    + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - [$pin_box yMin]) }]
}
::eco_report [format "placement: %d cells beside memory pins, %.1f to %.1f um from the pin (x and y)" [llength $distances] \
  [expr { [tcl::mathfunc::min {*}$distances] / double($dbu) }] [expr { [tcl::mathfunc::max {*}$distances] / double($dbu) }]]
write_db $results/eco_1_place.odb

# decap cells back
filler_placement -prefix ECO160_DECAP_ [list $::env(DECAP_CELLS) sg13g2_fill_1]
set decaps 0
foreach inst [$block getInsts] {
  if { [string match ECO160_DECAP_* [$inst getName]] } {
    if { [[$inst getMaster] getName] == "sg13g2_fill_1" } {
      odb::dbInst_destroy $inst
    } else {
      incr decaps
    }
  }
}
global_connect
::eco_report "placement: $decaps decap cells put back"
set touched [::unwire_changed]

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_crosstalk_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_crosstalk_drc.rpt -verbose 1
}
::eco_report "routing: $touched nets with changed pins routed again"
write_db $results/eco_2_route.odb

# the flow's ECO stage
source $::env(FLOW_DIR)/eco.tcl

# changed nets and their hold
set changed {}
set new_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $release_nets $name] } {
    incr new_nets
    lappend changed $name
  } elseif { [lindex [dict get $release_nets $name] 1] != [::net_wire $net] } {
    lappend changed $name
  }
}
set gone 0
dict for {name entry} $release_nets {
  if { [$block findNet $name] == "NULL" } {
    incr gone
  }
}
::eco_report "routing: [llength $changed] nets with changed wires, $new_nets of them new; $gone release nets removed"
set timed {}
foreach name $changed {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if { $net != "" && ![string match eco_tie_net_* $name] } {
    lappend timed $net
  }
}
foreach corner {fast slow} {
  set paths [find_timing_paths -through $timed -path_delay min -corner $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 976 "eco: no hold path through the changed nets at the $corner corner"
  }
  set path [lindex $paths 0]
  ::eco_report [format "hold: %s corner, worst %.3f ns through the %d changed nets that switch, at %s" $corner \
    [get_property $path slack] [llength $timed] [get_full_name [get_property $path endpoint]]]
}

# cell counts against the release
set counts [dict create added 0 resized 0 removed 0 moved 0]
set added_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [$master getType] == "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $release_cells $name] } {
    dict incr counts added
    set added_area [expr { $added_area + [$master getWidth] * [$master getHeight] }]
  } else {
    lassign [dict get $release_cells $name] old location
    if { $old != [$master getName] } {
      dict incr counts resized
    }
    if { $location != [$inst getLocation] } {
      dict incr counts moved
    }
  }
}
dict for {name entry} $release_cells {
  if { [$block findInst $name] == "NULL" && ![string match *fill* [lindex $entry 0]] && ![string match *decap* [lindex $entry 0]] } {
    dict incr counts removed
  }
}
::eco_report [format "cells: %d added (%.1f um2), %d resized, %d removed, %d moved (fill and decap cells aside)" \
  [dict get $counts added] [expr { $added_area / double($dbu) / $dbu }] [dict get $counts resized] \
  [dict get $counts removed] [dict get $counts moved]]
close $::eco_report_channel
