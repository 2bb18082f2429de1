# port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# memory clock taps
# Each memory clock pin gets a buffer of its own on the branch of the tree that feeds the registers nearest to
# it, at the level whose arrival comes nearest to SRAM_CLOCK_ADVANCE ahead of the register mean at the slow
# corner. The early clock pays most of the hold of the data inputs and leaves the read data more time.
proc ::slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 922 "no rising clk arrival at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2 }
}

set block [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set mean [mean_clock_arrival clk slow]
set tap_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

# the ungated part of the clk tree: each net with its parent net and its polarity
set root [[$block findBTerm clk] getNet]
set parent [dict create $root ""]
set inverted [dict create $root 0]
set leaves {}
set pending [list $root]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set outputs {}
    set inputs 0
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
        lappend outputs [$pin getNet]
      } elseif { [$pin isInputSignal] } {
        incr inputs
      }
    }
    if { $inputs != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock] } {
      if { [$inst findITerm CLK] == $iterm && [$inst findITerm D] != "NULL" } {
        lappend leaves $net
      }
      continue
    }
    set child [lindex $outputs 0]
    set flips [string match *inv* [[$inst getMaster] getName]]
    dict set parent $child $net
    dict set inverted $child [expr { [dict get $inverted $net] ^ $flips }]
    lappend pending $child
  }
}
set leaves [lsort -unique $leaves]

proc ::net_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc ::net_origin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set taps 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if { [$clock_pin getNet] != "NULL" } {
    continue
  }
  set box [$clock_pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]

  # Two buffers make the tap: one at the driver of the tree net drives the long wire, and one just outside the
  # halo at the pin's edge gives the memory a sharp clock edge, which keeps its hold time short. The tree net
  # takes a single input pin.
  set outline [$inst getBBox]
  set clearance [expr { 22 * [$block getDbUnitsPerMicron] }]
  set edges [list \
    [list [expr { $pin_y - [$outline yMin] }] $pin_x [expr { [$outline yMin] - $clearance }]] \
    [list [expr { [$outline yMax] - $pin_y }] $pin_x [expr { [$outline yMax] + $clearance }]] \
    [list [expr { $pin_x - [$outline xMin] }] [expr { [$outline xMin] - $clearance }] $pin_y] \
    [list [expr { [$outline xMax] - $pin_x }] [expr { [$outline xMax] + $clearance }] $pin_y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> tap_x tap_y

  # the leaf net whose registers lie nearest the pin
  set nearest ""
  set distance ""
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set span [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $distance == "" || $span < $distance } {
        set nearest $net
        set distance $span
      }
    }
  }

  set name [$inst getName]
  set tap [odb::dbInst_create $block $tap_master "${name}_clock_tap"]
  set tap_net [odb::dbNet_create $block "${name}_clock"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  $clock_pin connect $tap_net
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $tap_master "${name}_clock_root"]
  set trunk_net [odb::dbNet_create $block "${name}_clock_trunk"]
  $trunk_net setSigType CLOCK
  [$buffer findITerm X] connect $trunk_net
  [$tap findITerm A] connect $trunk_net
  set buffer_input [$buffer findITerm A]
  set sram_pin [get_pins "$name/A_CLK"]

  # walk up from the leaf, keeping the level that comes nearest to the advance; the tap is one more load on its
  # net, which Liberty holds to a fanout of 8
  set best ""
  set best_gap ""
  for { set net $nearest } { $net != "" } { set net [dict get $parent $net] } {
    if { [dict get $inverted $net] || [::net_loads $net] >= 8 } {
      continue
    }
    if { [$buffer_input getNet] != "NULL" } {
      $buffer_input disconnect
    }
    $buffer_input connect $net
    lassign [::net_origin $net] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set ahead [expr { $mean - [::slow_arrival $sram_pin] }]
    set gap [expr { abs($ahead - $advance) }]
    if { $best_gap == "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
    if { $ahead > $advance } {
      break
    }
  }
  if { $best == "" } {
    utl::error FLW 923 "no clock tree level to tap for $name"
  }
  $buffer_input disconnect
  $buffer_input connect $best
  lassign [::net_origin $best] x y
  $buffer setLocation $x $y
  estimate_parasitics -placement
  set ahead [expr { $mean - [::slow_arrival $sram_pin] }]
  utl::info FLW 924 [format "clock tree: %s tapped at %s, %.3f ns ahead of the register mean (%.3f ns)" \
    $name [$best getName] $ahead $mean]
  set_dont_touch [list [$buffer getName] [$tap getName] [$trunk_net getName] [$tap_net getName]]
  incr taps
}
utl::info FLW 925 "clock tree: $taps memory clock taps"
global_connect
detailed_placement
estimate_parasitics -placement

# hold into the memories with the early clock, before the delay cells
set memory_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend memory_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
set memory_report $::env(REPORTS_DIR)/4_cts_memory_hold.rpt
file delete -force $memory_report
foreach scene {slow fast} {
  report_checks -path_delay min -to $memory_inputs -scenes $scene -group_path_count 5 -format end \
    -digits 3 >> $memory_report
}
report_checks -path_delay min -to $memory_inputs -scenes slow -digits 3 >> $memory_report

# the tree moves clock gates to their registers, which can leave long enable wires to buffer
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $::env(FLOW_DIR)/timing_report.tcl
