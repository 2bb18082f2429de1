# power ECO on the routed database of release 1.1: each gamma table enabled only for a pixel sample or a
# register access of that table

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set ::eco_report_channel [open $::env(REPORTS_DIR)/eco_table_enable.rpt w]

proc ::eco_report { text } {
  puts $::eco_report_channel $text
  puts "eco: $text"
}

proc ::eco_fail { text } {
  ::eco_report "FAIL: $text"
  close $::eco_report_channel
  utl::error FLW 960 "eco: $text"
}

proc ::eco_um { value } {
  format %.1f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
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
  if { ![$net isSpecial] } {
    dict set ::release_nets [$net getName] [list [::net_pins $net] [::net_wire $net]]
  }
}
set release_nets $::release_nets
::eco_report "start: [dict size $release_cells] cells, [dict size $release_nets] signal nets"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
global_route -start_incremental

# netlist queries
proc ::pin_net { inst_name pin } {
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst == "NULL" } {
    ::eco_fail "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    ::eco_fail "no net on $inst_name/$pin"
  }
  $iterm getNet
}

proc ::driver_cell { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    ::eco_fail "no driver on [$net getName]"
  }
  $driver getInst
}

proc ::master_of { inst } {
  [$inst getMaster] getName
}

proc ::expect_master { inst pattern } {
  if { ![string match $pattern [::master_of $inst]] } {
    ::eco_fail "[$inst getName] is [::master_of $inst], $pattern expected"
  }
}

# back through buffers to the first cell that is not one
proc ::through_buffers { net } {
  set inst [::driver_cell $net]
  while { [string match sg13g2_buf_* [::master_of $inst]] } {
    set net [[$inst findITerm A] getNet]
    set inst [::driver_cell $net]
  }
  list $net $inst
}

proc ::register_output { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    ::eco_fail "no register output $name"
  }
  set inst [::driver_cell $net]
  if { ![string match "${name}\$_*" [$inst getName]] } {
    ::eco_fail "$name is driven by [$inst getName], not by its register"
  }
  return $net
}

# the release's enable logic
set table_write [::register_output u_regs.table_write]
set table_select [::register_output u_regs.table_select]
set read_setup [::register_output u_regs.table_read_setup]
set tables {u_lin_s.table.macro u_lin_l.table.macro}

# A_MEN = not (busy and no sample), by an inverter of each table from one gate
set idle_or_sample ""
foreach table $tables {
  set inverter [::driver_cell [::pin_net $table A_MEN]]
  ::expect_master $inverter sg13g2_inv_*
  set input [[$inverter findITerm A] getNet]
  if { $idle_or_sample != "" && $input != $idle_or_sample } {
    ::eco_fail "the tables' A_MEN come from different gates"
  }
  set idle_or_sample $input
  dict set enable_inverter $table $inverter
}
set sample_gate [::driver_cell $idle_or_sample]
::expect_master $sample_gate sg13g2_nor2_*
set sample_valid [::register_output u_stack.sample_valid]
set not_busy ""
foreach pin {A B} {
  set net [[$sample_gate findITerm $pin] getNet]
  if { $net != $sample_valid } {
    set not_busy $net
  }
}
set busy_inverter [::driver_cell $not_busy]
::expect_master $busy_inverter sg13g2_inv_*
set busy [[$busy_inverter findITerm A] getNet]
::eco_report "release: [$idle_or_sample getName] = busy and no sample ([$sample_gate getName]),\
  busy [$busy getName], not busy [$not_busy getName]"

# A_REN = nor (busy and no sample, idle write of the table)
foreach table $tables {
  lassign [::through_buffers [::pin_net $table A_REN]] read_net read_gate
  ::expect_master $read_gate sg13g2_nor2_*
  set write_term ""
  foreach pin {A B} {
    set iterm [$read_gate findITerm $pin]
    if { [$iterm getNet] != $idle_or_sample } {
      set write_term $iterm
    }
  }
  lassign [::through_buffers [::pin_net $table A_WEN]] write_net write_gate
  if { $write_term == "" || [lindex [::through_buffers [$write_term getNet]] 0] != $write_net } {
    ::eco_fail "$table: [$read_gate getName] is not nor (busy and no sample, write)"
  }
  dict set read_input $table $write_term
  ::eco_report "release: $table A_REN from [$read_gate getName], A_WEN from [$write_gate getName]"
}

# rows and their fill and decap cells
set rows [$block getRows]
set ::row_height [[[lindex $rows 0] getSite] getHeight]
set ::site_width [[[lindex $rows 0] getSite] getWidth]
set ::spacers_taken 0
set ::halo [expr { round([lindex $::env(ECO_MACRO_HALO) 0] * $dbu) }]
set ::halos {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::halos [list [expr { [$box xMin] - $::halo }] [expr { [$box yMin] - $::halo }] \
      [expr { [$box xMax] + $::halo }] [expr { [$box yMax] + $::halo }]]
  }
}

proc ::in_halo { x_low y_low x_high y_high } {
  foreach box $::halos {
    lassign $box left bottom right top
    if { $x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom } {
      return 1
    }
  }
  return 0
}

set ::spacer_rows [dict create]
set ::row_orients [dict create]
foreach row $rows {
  dict set ::row_orients [[$row getBBox] yMin] [$row getOrient]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    set box [$inst getBBox]
    dict lappend ::spacer_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y items} $::spacer_rows {
  dict set ::spacer_rows $y [lsort -integer -index 0 $items]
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

# the rows below a memory's bottom edge, the nearest first
proc ::rows_below { iterm count } {
  set macro [[$iterm getInst] getBBox]
  set ys [lsort -integer -decreasing [lmap y [dict keys $::row_orients] {
    expr { $y + $::row_height <= [$macro yMin] ? $y : [continue] } }]]
  set first [lindex $ys 0]
  set rows {}
  foreach y [lrange $ys 0 [expr { $count - 1 }]] {
    lappend rows $y [expr { $first - $y }]
  }
  return $rows
}

# the cheapest run of fill and decap sites, by distance from x in the rows given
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
        if { ![::in_halo $left $y [expr { $left + $width }] [expr { $y + $::row_height }]] &&
             ($best == "" || $cost < [lindex $best 0]) } {
          set best [list $cost $y $left]
        }
      }
      set run_start $low
      set run_end $high
    }
  }
  if { $best == "" } {
    ::eco_fail "no free sites for [$inst getName] in the rows searched"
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

proc ::cell_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin]
}

# 1. the new enable logic, beside the release's gates that it feeds
set ::new_cells {}
set ::gate_count 0
proc ::add_gate { master inputs near } {
  set block [ord::get_db_block]
  incr ::gate_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco2_enable_$::gate_count"]
  set net [odb::dbNet_create $block "eco2_enable_net_$::gate_count"]
  $net setSigType SIGNAL
  foreach {pin source} $inputs {
    [$inst findITerm $pin] connect $source
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  lassign [::cell_center $near] x y
  set cost [::claim_site $inst $x [::rows_about $y 6]]
  lappend ::new_cells $inst
  ::eco_report "logic: [$inst getName] $master, [::eco_um $cost] um from [$near getName]"
  return $net
}

set near_short [[dict get $read_input u_lin_s.table.macro] getInst]
set near_long [[dict get $read_input u_lin_l.table.macro] getInst]

# no_idle_read = not busy and no idle read of the table; idle_enable = busy or an idle access of the table
set no_access [::add_gate sg13g2_nor2_1 [list A $table_write B $read_setup] $near_short]
set short_no_write [::add_gate sg13g2_nor2_1 [list A $table_select B $table_write] $near_short]
set long_no_write [::add_gate sg13g2_nor2b_1 [list A $table_write B_N $table_select] $near_short]
dict set no_idle_read u_lin_s.table.macro [::add_gate sg13g2_a21oi_1 [list A1 $read_setup A2 $short_no_write B1 $busy] $near_short]
dict set no_idle_read u_lin_l.table.macro [::add_gate sg13g2_a21oi_1 [list A1 $read_setup A2 $long_no_write B1 $busy] $near_long]
dict set idle_enable u_lin_s.table.macro [::add_gate sg13g2_o21ai_1 [list A1 $table_select A2 $no_access B1 $not_busy] \
  [dict get $enable_inverter u_lin_s.table.macro]]
set long_access [::add_gate sg13g2_nor2b_1 [list A $no_access B_N $table_select] $near_short]
dict set idle_enable u_lin_l.table.macro [::add_gate sg13g2_or2_1 [list A $busy B $long_access] \
  [dict get $enable_inverter u_lin_l.table.macro]]

# A_REN: the release's nor gate takes no_idle_read in place of the idle write; A_MEN: the release's enable and
# idle_enable
foreach table $tables {
  set iterm [dict get $read_input $table]
  $iterm disconnect
  $iterm connect [dict get $no_idle_read $table]
  set pin [[$block findInst $table] findITerm A_MEN]
  set released [$pin getNet]
  $pin disconnect
  set enable [::add_gate sg13g2_and2_1 [list A $released B [dict get $idle_enable $table]] \
    [dict get $enable_inverter $table]]
  $pin connect $enable
}

# 2. memory inputs over the slew aim (0.6 of the macro's limit) at the slow corner: a buffer below the pin
set slew_aim_share 0.6
set address_buffers 0
foreach table $tables {
  set macro [$block findInst $table]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [string match sg13g2_tie* [::master_of [::driver_cell $net]]] } {
      continue
    }
    set pin_name "$table/[[$iterm getMTerm] getName]"
    sta::redirect_string_begin
    report_check_types -max_slew -net [$net getName] -max_count 1000 -digits 4 -corner slow
    set text [sta::redirect_string_end]
    set found 0
    foreach line [split $text "\n"] {
      lassign $line pin limit slew
      if { $pin != $pin_name || ![string is double -strict $limit] || ![string is double -strict $slew] } {
        continue
      }
      set found 1
      if { $slew > $slew_aim_share * $limit } {
        set buffer [insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins [list [get_pins $pin_name]] \
          -buffer_name eco2_pin_buf -net_name eco2_pin_net]
        set inst [$block findInst [get_full_name $buffer]]
        set box [$iterm getBBox]
        ::claim_site $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [::rows_below $iterm 20]
        lappend ::new_cells $inst
        incr address_buffers
        ::eco_report "memory: $pin_name slew $slew ns, over [format %.3f [expr { $slew_aim_share * $limit }]],\
          buffered by [$inst getName]"
      }
    }
    if { !$found } {
      ::eco_fail "no slew or limit for $pin_name"
    }
  }
}
::eco_report "memory: $address_buffers inputs buffered"

# 3. repair of the nets that gained or changed loads, with every other cell and net held
set repaired [list $table_write $table_select $read_setup $busy $not_busy]
foreach inst $::new_cells {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend repaired [$iterm getNet]
    }
  }
}
set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $repaired $net] < 0 } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] && [dict exists $release_cells [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net $repaired {
  if { [$net isDoNotTouch] } {
    ::eco_fail "[$net getName] is held in the release"
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [::master_of $inst]
}
repair_design
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    lappend ::new_cells $inst
    lassign [$inst getLocation] x y
    set cost [::claim_site $inst [expr { $x + [[$inst getMaster] getWidth] / 2 }] [::rows_about $y 20]]
    ::eco_report "repair: added $name [::master_of $inst], [::eco_um $cost] um from the repair's place"
  } elseif { [dict get $cells_before $name] != [::master_of $inst] } {
    ::eco_report "repair: resized $name [dict get $cells_before $name] -> [::master_of $inst]"
  }
}

# every net whose pins changed loses its wires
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

# placement: new cells only in sites that fill and decap cells gave up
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
  ::eco_fail "$moved cells of the release moved"
}
write_db $results/eco_1_place.odb

# decap cells back into the cleared rows, as the flow places them
filler_placement -prefix ECO2_DECAP_ [list $::env(DECAP_CELLS) sg13g2_fill_1]
set decaps 0
foreach inst [$block getInsts] {
  if { [string match ECO2_DECAP_* [$inst getName]] } {
    if { [::master_of $inst] == "sg13g2_fill_1" } {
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
  -output_drc $::env(REPORTS_DIR)/eco_table_enable_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_table_enable_drc.rpt -verbose 1
}
::eco_report "routing: $touched nets with changed pins routed again"
write_db $results/eco_2_route.odb

# the flow's ECO stage: timing on the sign-off corners' parasitics, and a repair round where any check fails
source $::env(FLOW_DIR)/eco.tcl

# nets whose wires changed, and the fast-corner hold through them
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
  if { $net != "" } {
    lappend timed $net
  }
}
foreach corner {fast slow} {
  set paths [find_timing_paths -through $timed -path_delay min -corner $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    ::eco_fail "no hold path through the changed nets at the $corner corner"
  }
  set path [lindex $paths 0]
  ::eco_report [format "hold: %s corner, worst %.3f ns through the %d changed nets that switch, at %s" $corner \
    [get_property $path slack] [llength $timed] [get_full_name [get_property $path endpoint]]]
}

# setup and hold at the tables' enable pins
foreach table $tables {
  foreach pin {A_MEN A_REN A_WEN} {
    set line "enable: $table/$pin"
    foreach {corner delay} {slow max fast min} {
      set paths [find_timing_paths -to [get_pins $table/$pin] -path_delay $delay -corner $corner]
      if { [llength $paths] == 0 } {
        ::eco_fail "no $delay path to $table/$pin at the $corner corner"
      }
      append line [format " %s %s %.3f ns" $corner [expr { $delay == "max" ? "setup" : "hold" }] \
        [get_property [lindex $paths 0] slack]]
    }
    ::eco_report $line
  }
}

# what the ECO added, resized, removed and moved, counted against the release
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
  if { [$block findInst $name] == "NULL" && ![string match *fill* [lindex $entry 0]] &&
       ![string match *decap* [lindex $entry 0]] } {
    dict incr counts removed
  }
}
::eco_report [format "cells: %d added (%.1f um2), %d resized, %d removed, %d moved (fill and decap cells aside)" \
  [dict get $counts added] [expr { $added_area / double($dbu) / $dbu }] [dict get $counts resized] \
  [dict get $counts removed] [dict get $counts moved]]
close $::eco_report_channel
