# ECO on the routed database, ahead of the fill cells
# The routed layout is timed on the kit's extraction with the sign-off corners' wire capacitance (12% more at
# the slow corner, 12% less at the fast one). Only a violation left there starts a repair: incremental sizing
# and buffering, placement of the new cells and routing of the changed nets, then the same timing again.
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set work $::env(RESULTS_DIR)/eco
file mkdir $work
set report [open $report_file w]

# via resistance from the technology LEF, as for the hand-off views
set lef [open $::env(ECO_TECH_LEF) r]
regsub -all {#[^\n]*} [read $lef] "" text
close $lef
set tech [ord::get_db_tech]
foreach {match name body} [regexp -all -inline {\n\s*LAYER\s+(\S+)\s*\n(.*?)\n\s*END\s+\1\M} $text] {
  if { [regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms] } {
    [$tech findLayer $name] setResistance $ohms
  }
}

proc ::eco_parasitics { work } {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $work/nominal.spef
  foreach {corner scale} [list slow $::env(ECO_SCALE_SLOW) fast $::env(ECO_SCALE_FAST)] {
    exec python3 $::env(FLOW_DIR)/spef_scale.py --scale $scale $work/nominal.spef $work/$corner.spef
    read_spef -corner $corner $work/$corner.spef
  }
}

proc ::eco_violations { } {
  set found [dict create]
  foreach scene {slow fast} {
    dict set found setup_$scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    dict set found hold_$scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

proc ::eco_clean { found } {
  foreach key {setup_slow setup_fast hold_slow hold_fast} {
    if { [dict get $found $key] < 0 } {
      return 0
    }
  }
  return [expr { [dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] == 0 }]
}

proc ::eco_line { label found } {
  format "%s: setup %.3f ns slow, %.3f ns fast; hold %.3f ns slow, %.3f ns fast; %d slew, %d capacitance, %d fanout violations" \
    $label [dict get $found setup_slow] [dict get $found setup_fast] [dict get $found hold_slow] \
    [dict get $found hold_fast] [dict get $found slew] [dict get $found capacitance] [dict get $found fanout]
}

proc ::eco_places { } {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

proc ::eco_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

set_propagated_clock [all_clocks]
::eco_parasitics $work
set before [::eco_violations]
puts $report [::eco_line "before" $before]

if { [::eco_clean $before] } {
  puts $report "eco: nothing to repair, the routed database is unchanged"
} else {
  # one round on the sign-off corners' parasitics: new and resized cells are placed, the nets at every changed
  # or moved cell lose their wires, and the incremental routers route them again
  set cells_before [::eco_cells]
  set places_before [::eco_places]
  global_route -start_incremental
  repair_design -cap_margin 0
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  set touched [dict create]
  dict for {name master} [::eco_cells] {
    if { ![dict exists $cells_before $name] || [dict get $cells_before $name] != $master
      || [dict get $places_before $name] != [[[ord::get_db_block] findInst $name] getLocation] } {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  puts $report "eco: [dict size $touched] nets routed again"
  ::eco_parasitics $work
  set after [::eco_violations]
  puts $report [::eco_line "after" $after]

  # what the repair changed, cell by cell
  set cells_after [::eco_cells]
  set added 0
  set removed 0
  set resized 0
  dict for {name master} $cells_after {
    if { ![dict exists $cells_before $name] } {
      incr added
      puts $report "added $name $master"
    } elseif { [dict get $cells_before $name] != $master } {
      incr resized
      puts $report "resized $name [dict get $cells_before $name] -> $master"
    }
  }
  dict for {name master} $cells_before {
    if { ![dict exists $cells_after $name] } {
      incr removed
      puts $report "removed $name $master"
    }
  }
  puts $report "eco: $added cells added, $removed removed, $resized resized"
  if { ![::eco_clean $after] } {
    puts $report "eco: violations remain"
  }
}
close $report
