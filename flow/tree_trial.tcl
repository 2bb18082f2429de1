set trial_dir $::env(TRIAL_DIR)
set summary [open $trial_dir/summary.txt w]
set started [clock milliseconds]

proc ::note { text } {
  puts $::summary $text
  flush $::summary
  puts "tree trial: $text"
}

# libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# clock tree, as the flow's stage builds it
source $::env(FLOW_DIR)/cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set tree_start [clock milliseconds]
clock_tree_synthesis {*}$::env(CTS_ARGS)
set tree_seconds [expr { ([clock milliseconds] - $tree_start) / 1000.0 }]
report_cts -out_file $trial_dir/cts.rpt
estimate_parasitics -placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement

# tree cells by master, register arrivals and clock slews at the slow corner
proc ::tree_figures { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  array set by_master {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clkbuf_|_clock_(tap|root)$} [$inst getName]] } {
      continue
    }
    set master [$inst getMaster]
    set size [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    incr cells
    set area [expr { $area + $size }]
    set name [$master getName]
    if { ![info exists by_master($name)] } {
      set by_master($name) 0
    }
    incr by_master($name)
  }
  ::note [format "%s: tree cells %d, area %.1f um2" $stage $cells $area]
  foreach name [lsort -dictionary [array names by_master]] {
    ::note "$stage: $name $by_master($name)"
  }

  set arrivals {}
  set worst_register_slew 0.0
  set over 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      utl::error FLW 942 "no rising clk arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr { ($early + $late) / 2 }]
    set slew [get_property $pin slew_max]
    set worst_register_slew [expr { max($worst_register_slew, $slew) }]
    if { $slew > 0.18 } {
      incr over
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 946 "no register clocked by clk"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  ::note [format "%s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (slow, mid of early and late)" \
    $stage [llength $arrivals] $first $last $mean [expr { $last - $first }]]

  set worst_tree_slew 0.0
  foreach inst [get_cells -quiet clkbuf_*] {
    foreach pin [get_pins -of_objects $inst] {
      set worst_tree_slew [expr { max($worst_tree_slew, [get_property $pin slew_max]) }]
    }
  }
  ::note [format "%s: worst slew %.3f ns at a register clock pin (%d over 0.18 ns), %.3f ns at a tree cell pin" \
    $stage $worst_register_slew $over $worst_tree_slew]
  return $mean
}

::note "CTS_ARGS: $::env(CTS_ARGS)"
::note [format "clock_tree_synthesis: %.1f s" $tree_seconds]
::tree_figures tree
with_output_to_variable text { report_clock_skew -scenes slow -digits 3 }
::note "report_clock_skew, slow:\n$text"
set scene [lindex [sta::scenes] 0]
::note [format "tree: setup %s %.3f ns" [$scene name] [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]

# memory clock taps
# The stage's repair after the taps is left out, so that the figures are those of the tree alone.
proc ::repair_design_helper { } {
  utl::info FLW 943 "tree trial: repair_design left out"
}
proc ::repair_timing_helper { args } {
  utl::info FLW 944 "tree trial: repair_timing left out"
}
set ::env(REPORTS_DIR) $trial_dir
source $::env(FLOW_DIR)/post_cts.tcl

set mean [::tree_figures taps]
foreach pin [get_pins -hierarchical */A_CLK] {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 945 "no rising clk arrival at [get_full_name $pin]"
  }
  ::note [format "taps: %s %.3f ns ahead of the register mean" [get_full_name $pin] \
    [expr { $mean - ($early + $late) / 2 }]]
}
foreach scene [sta::scenes] {
  ::note [format "taps: setup %s %.3f ns, hold %s %.3f ns" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
::note [format "trial: %.1f s" [expr { ([clock milliseconds] - $started) / 1000.0 }]]
close $summary
write_db $trial_dir/tree.odb
