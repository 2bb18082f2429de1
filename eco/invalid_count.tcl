# invalid-word count on the routed release 1.0 database
# The flow's fill cell step of the ECO variant sources this script, with the release's routed database loaded in
# its place; the step then fills the rows. Every step below writes a database of its own.

# port budgets count from the mean register arrival of the built tree, as at sign-off
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# every net whose pins change from here on is routed again at the end
global_route -start_incremental

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set report [open $::env(REPORTS_DIR)/eco_invalid_count.rpt w]

proc ::eco_report { text } {
  puts $::eco_report_channel $text
  puts "eco: $text"
}
set ::eco_report_channel $report

# names in the database escape the brackets of buses
proc ::database_name { name } {
  string map {[ \\[ ] \\]} $name
}

proc ::register_named { base } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first "${base}\$" [string map {\\ ""} [$inst getName]]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 950 "eco: [llength $found] registers named $base"
  }
  return [lindex $found 0]
}

proc ::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::input_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# what the release's cells were, to count what the change adds and moves
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set changed_nets [dict create]

# cells and nets of the change
# The list comes from the synthesis of the patched sources. A source of the routed database is a gate or
# register output found by its cell's name, or a port, taken behind its input buffer. Flops are taken as their
# scan twins, as the flow's scan swap does.
set patch [open $::env(ECO_CELLS) r]
set added {}
proc ::patch_net { ref } {
  set block [ord::get_db_block]
  lassign $ref kind first second
  switch $kind {
    new {
      set name [::database_name $first]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    database {
      set inst [$block findInst [::database_name $first]]
      if { $inst == "NULL" } {
        utl::error FLW 951 "eco: the routed database has no cell $first"
      }
      set net [[$inst findITerm $second] getNet]
      if { $net == "NULL" } {
        utl::error FLW 952 "eco: $first/$second has no net in the routed database"
      }
      return $net
    }
    port {
      set net [[$block findBTerm [::database_name $first]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        lappend loads [$iterm getInst]
      }
      if { [llength $loads] == 1 && [string match sg13g2_buf* [[[lindex $loads 0] getMaster] getName]] } {
        set net [::output_net [lindex $loads 0]]
      }
      return $net
    }
    default {
      utl::error FLW 953 "eco: source $ref is not handled"
    }
  }
}

while { [gets $patch line] >= 0 } {
  if { [string match #* $line] || [string trim $line] == "" } {
    continue
  }
  lassign $line kind name master pins
  set master_name $master
  if { $kind == "register" && [string match sg13g2_df* $master] } {
    set master_name "sg13g2_s[string range $master 7 end]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [::database_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 954 "eco: cell $name could not be made"
  }
  lappend added $inst
  foreach {pin ref} $pins {
    if { [lindex $ref 0] == "clock" } {
      continue
    }
    set net [::patch_net $ref]
    [$inst findITerm $pin] connect $net
    dict set changed_nets [$net getName] 1
  }
}
close $patch
::eco_report "[llength $added] cells of the patched synthesis added"

# reply merge
# The release's reply logic is kept whole. The count enters the reply register's low half through an OR with the
# old data, and a read of the count clears the old error term, as the patched register file writes it.
set count_read [$block findNet u_regs.count_read]
set count_selected [$block findNet u_regs.count_selected]
for { set bit 0 } { $bit < 16 } { incr bit } {
  set register [::register_named "u_regs.access_rdata\[$bit\]"]
  set data_pin [$register findITerm D]
  set old_data [$data_pin getNet]
  set merge [odb::dbInst_create $block [$db findMaster sg13g2_a21o_1] "eco1_reply_merge_$bit"]
  set merged [odb::dbNet_create $block "eco1_reply_data_$bit"]
  $data_pin disconnect
  $data_pin connect $merged
  [$merge findITerm X] connect $merged
  [$merge findITerm A1] connect $count_read
  [$merge findITerm A2] connect [$block findNet [::database_name "u_regs.invalid_count\[$bit\]"]]
  [$merge findITerm B1] connect $old_data
  lappend added $merge
  foreach net [list $old_data $merged] {
    dict set changed_nets [$net getName] 1
  }
}
set register [::register_named u_regs.access_error]
set data_pin [$register findITerm D]
set old_error [$data_pin getNet]
set merge [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco1_error_merge]
set merged [odb::dbNet_create $block eco1_error_data]
$data_pin disconnect
$data_pin connect $merged
[$merge findITerm Y] connect $merged
[$merge findITerm A] connect $count_selected
[$merge findITerm B_N] connect $old_error
lappend added $merge
foreach net [list $old_error $merged] {
  dict set changed_nets [$net getName] 1
}

# two leaf drivers under the count's clock gate, of the buffer that drives most leaves of the clk tree
set gate [$block findInst u_regs.u_count_gate.u_cell]
set gated_net [[$gate findITerm GCLK] getNet]
set leaf_masters [dict create]
foreach net [$block getNets] {
  if { [string match clknet_leaf_* [$net getName]] } {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] && [string match sg13g2_buf_* [$master getName]] } {
        dict incr leaf_masters [$master getName]
      }
    }
  }
}
set leaf_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_masters] 0]
set leaf_drivers {}
foreach index {0 1} {
  set driver [odb::dbInst_create $block [$db findMaster $leaf_master] "eco1_count_clock_$index"]
  set leaf_net [odb::dbNet_create $block "eco1_count_clock_net_$index"]
  $leaf_net setSigType CLOCK
  [$driver findITerm A] connect $gated_net
  [$driver findITerm X] connect $leaf_net
  lappend leaf_drivers $driver
  lappend added $driver
}
$gated_net setSigType CLOCK
::eco_report "clock: gate [$gate getName] with two leaf drivers of $leaf_master"
write_db $results/eco_1_insert.odb

# placement
# Each new cell starts at the mean place of the cells and ports that it connects, found by a few rounds from the
# middle between the reply registers (south-west) and the phase output (south centre). Fill and decap cells under
# and beside those places are taken out, and the new cells are legalized with every other cell locked.
proc ::centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc ::group_centre { pattern } {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lassign [::centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 955 "eco: no cell matches $pattern"
  }
  list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
}

lassign [::group_centre {u_regs.access_rdata*}] reply_x reply_y
lassign [::group_centre {u_output.m_axis_tdata*}] output_x output_y
set start_x [expr { ($reply_x + $output_x) / 2 }]
set start_y [expr { ($reply_y + $output_y) / 2 }]
::eco_report [format "placement: reply registers at %.1f %.1f um, phase output at %.1f %.1f um" \
  [expr { $reply_x / double($dbu) }] [expr { $reply_y / double($dbu) }] \
  [expr { $output_x / double($dbu) }] [expr { $output_y / double($dbu) }]]

set is_new [dict create]
set place [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
  dict set place [$inst getName] [list $start_x $start_y]
}

# The merge gates sit on the release's read path into the reply register, so each starts at its register. Of the
# rest, the clock net and the shared reset and enable nets pull every cell alike, so only signal nets of up to 16
# pins count.
set anchored [dict create]
foreach inst $added {
  if { [string match eco1_*_merge* [$inst getName]] } {
    set register [[[$inst findITerm [expr { [$inst findITerm X] != "NULL" ? "X" : "Y" }]] getNet] getITerms]
    foreach iterm $register {
      if { [$iterm isInputSignal] } {
        dict set place [$inst getName] [::centre [$iterm getInst]]
        dict set anchored [$inst getName] 1
      }
    }
  }
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $added {
    if { [dict exists $anchored [$inst getName]] } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > 16 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $is_new [$neighbour getName]] } {
          lassign [dict get $place [$neighbour getName]] x y
        } else {
          lassign [::centre $neighbour] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
        lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    if { [llength $xs] > 0 } {
      dict set place [$inst getName] [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
        [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
    }
  }
}

# The count's flops stand in two columns of eight, one column under each leaf driver, so that the gated clock's
# leaf wires stay short. Their data wires to the reply merge gates carry no tight path.
set flops {}
set flop_xs {}
set flop_ys {}
foreach inst $added {
  if { [string match u_regs.invalid_count* [$inst getName]] } {
    lassign [dict get $place [$inst getName]] x y
    lappend flops [list $x $y $inst]
    lappend flop_xs $x
    lappend flop_ys $y
  }
}
if { [llength $flops] != 16 } {
  utl::error FLW 956 "eco: [llength $flops] count flops, 16 expected"
}
set mean_x [expr { [tcl::mathop::+ {*}$flop_xs] / 16 }]
set mean_y [expr { [tcl::mathop::+ {*}$flop_ys] / 16 }]
set flop_width [[[lindex $flops 0 2] getMaster] getWidth]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# The columns go to the window nearest the flops' mean place whose rows hold room for 20 flops in runs of fill and
# decap cells at least one flop wide, searched over the span from the reply registers to the phase output. The
# free runs of each row are found first.
set window_width [expr { 6 * $flop_width }]
set window_height [expr { 10 * $row_pitch }]
set span_x0 [expr { min($reply_x, $output_x) }]
set span_x1 [expr { max($reply_x, $output_x) }]
set span_y0 [expr { max(0, min($reply_y, $output_y) - 40 * $dbu) }]
set span_y1 [expr { max($reply_y, $output_y) + 40 * $dbu }]
set spacers [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    set box [$inst getBBox]
    if { [$box yMax] > $span_y0 - $window_height && [$box yMin] < $span_y1 + $window_height } {
      dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
set runs [dict create]
dict for {row pieces} $spacers {
  set merged {}
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece x0 x1
    if { [llength $merged] > 0 && [lindex $merged end 1] == $x0 } {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set runs $row $merged
}
set best_window ""
set best_distance ""
for { set x $span_x0 } { $x <= $span_x1 } { incr x [expr { 10 * $dbu }] } {
  for { set y $span_y0 } { $y <= $span_y1 } { incr y $row_pitch } {
    set x_low [expr { $x - $window_width / 2 }]
    set x_high [expr { $x + $window_width / 2 }]
    set slots 0
    dict for {row merged} $runs {
      if { $row < $y - $window_height / 2 || $row >= $y + $window_height / 2 } {
        continue
      }
      foreach run $merged {
        set length [expr { min([lindex $run 1], $x_high) - max([lindex $run 0], $x_low) }]
        if { $length >= $flop_width } {
          incr slots [expr { $length / $flop_width }]
        }
      }
    }
    if { $slots < 20 } {
      continue
    }
    set distance [expr { abs($x - $mean_x) + abs($y - $mean_y) }]
    if { $best_distance == "" || $distance < $best_distance } {
      set best_window [list $x $y $slots]
      set best_distance $distance
    }
  }
}
if { $best_window == "" } {
  utl::error FLW 962 "eco: no window with room for the count's flops"
}
lassign $best_window centre_x centre_y slots
::eco_report [format "placement: count flops in a window at %.1f %.1f um with room for %d flops" \
  [expr { $centre_x / double($dbu) }] [expr { $centre_y / double($dbu) }] $slots]
set flop_window [list [expr { $centre_x - $window_width / 2 }] [expr { $centre_y - $window_height / 2 }] \
  [expr { $centre_x + $window_width / 2 }] [expr { $centre_y + $window_height / 2 }]]
set flops [lsort -integer -index 0 $flops]
set columns {}
foreach column {0 1} {
  set members [lsort -integer -index 1 [lrange $flops [expr { 8 * $column }] [expr { 8 * $column + 7 }]]]
  set x [expr { $centre_x + ($column - 0.5) * 1.5 * $flop_width }]
  set row 0
  foreach entry $members {
    set y [expr { $centre_y + ($row - 3.5) * $row_pitch }]
    dict set place [[lindex $entry 2] getName] [list $x $y]
    lappend columns [list $x [lindex $entry 2]]
    incr row
  }
}
set flops $columns
foreach index {0 1} {
  set driver [lindex $leaf_drivers $index]
  set leaf_net [[$driver findITerm X] getNet]
  set xs {}
  set ys {}
  foreach entry [lrange $flops [expr { 8 * $index }] [expr { 8 * $index + 7 }]] {
    set flop [lindex $entry 1]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    lassign [dict get $place [$flop getName]] x y
    lappend xs $x
    lappend ys $y
  }
  dict set place [$driver getName] [list [expr { [tcl::mathop::+ {*}$xs] / 8 }] [expr { [tcl::mathop::+ {*}$ys] / 8 }]]
}
set gate_xs {}
set gate_ys {}
foreach driver $leaf_drivers {
  lassign [dict get $place [$driver getName]] x y
  lappend gate_xs $x
  lappend gate_ys $y
}
dict set place [$gate getName] [list [expr { [tcl::mathop::+ {*}$gate_xs] / 2 }] [expr { [tcl::mathop::+ {*}$gate_ys] / 2 }]]

# clear fill and decap cells around each start place, a row above and below and 10 um to each side
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr { 10 * $dbu }]
set cleared 0
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  set half_width [expr { [[$inst getMaster] getWidth] / 2 + $margin }]
  set x_low [expr { $x - $half_width }]
  set x_high [expr { $x + $half_width }]
  set y_low [expr { $y - 2 * $row_height }]
  set y_high [expr { $y + 2 * $row_height }]
  foreach other [$block getInsts] {
    set type [[$other getMaster] getType]
    if { $type != "CORE_SPACER" } {
      continue
    }
    set box [$other getBBox]
    if { [$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high } {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
lassign $flop_window x_low y_low x_high y_high
foreach other [$block getInsts] {
  if { [[$other getMaster] getType] == "CORE_SPACER" } {
    set box [$other getBBox]
    if { [$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high } {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
::eco_report "placement: $cleared fill and decap cells taken out"

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $is_new [$inst getName]] } {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr { int($x - [[$inst getMaster] getWidth] / 2) }] \
      [expr { int($y - [[$inst getMaster] getHeight] / 2) }]
    $inst setPlacementStatus PLACED
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $release_cells $name] && [lindex [dict get $release_cells $name] 1] != [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 957 "eco: legalization moved $moved cells of the release"
}
set xs {}
set ys {}
foreach inst $added {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
::eco_report [format "placement: %d cells between x %.1f and %.1f um, y %.1f and %.1f um; no release cell moved" \
  [llength $added] [expr { [tcl::mathfunc::min {*}$xs] / double($dbu) }] [expr { [tcl::mathfunc::max {*}$xs] / double($dbu) }] \
  [expr { [tcl::mathfunc::min {*}$ys] / double($dbu) }] [expr { [tcl::mathfunc::max {*}$ys] / double($dbu) }]]

# sources behind buffer trees
# The flow buffered the release's high-fanout nets (the core reset, for one). A new load on such a net joins the
# nearest net of its buffer tree that has a free pin, so that the tree's root and its other loads keep their delay.
proc ::buffer_tree { root } {
  set nets [list $root]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        set output [::output_net $inst]
        if { $output != "NULL" && [lsearch -exact $nets $output] < 0 } {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

set moved_loads 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set from_release 0
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set from_release [dict exists $release_cells [[$other getInst] getName]]
      }
    }
    if { !$from_release } {
      continue
    }
    set tree [::buffer_tree $net]
    if { [llength $tree] == 1 } {
      continue
    }
    lassign [::centre $inst] x y
    set choice ""
    set distance ""
    foreach candidate $tree {
      if { [::input_count $candidate] >= 8 && $candidate != $net } {
        continue
      }
      foreach other [$candidate getITerms] {
        if { ![$other isInputSignal] || [dict exists $is_new [[$other getInst] getName]] } {
          continue
        }
        lassign [::centre [$other getInst]] other_x other_y
        set span [expr { abs($x - $other_x) + abs($y - $other_y) }]
        if { $distance == "" || $span < $distance } {
          set choice $candidate
          set distance $span
        }
      }
    }
    if { $choice != "" && $choice != $net } {
      $iterm disconnect
      $iterm connect $choice
      dict set changed_nets [$choice getName] 1
      incr moved_loads
    }
  }
}
::eco_report "placement: $moved_loads new loads moved onto the nearest net of their source's buffer tree"
write_db $results/eco_2_place.odb

# clock tap
# By the rule of the memory taps: from the leaf net whose registers lie nearest the count's flops, walk up the
# ungated part of the clk tree and keep the net of true polarity with a free pin (a fanout of 8 at most) at which
# the count's flops come nearest the register mean at the slow corner.
proc ::slow_arrival { pin } {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 958 "eco: no rising clk arrival at [get_full_name $pin]"
  }
  expr { ($early + $late) / 2 }
}

proc ::flop_arrival { flops } {
  set total 0.0
  foreach flop $flops {
    set total [expr { $total + [::slow_arrival [get_pins "[$flop getName]/CLK"]] }]
  }
  expr { $total / [llength $flops] }
}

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
    dict set parent $child $net
    dict set inverted $child [expr { [dict get $inverted $net] ^ [string match *inv* [[$inst getMaster] getName]] }]
    lappend pending $child
  }
}
set leaves [lsort -unique $leaves]

set count_flops {}
set flop_xs {}
set flop_ys {}
foreach entry $flops {
  set flop [lindex $entry 1]
  lappend count_flops $flop
  lassign [::centre $flop] x y
  lappend flop_xs $x
  lappend flop_ys $y
}
set flops_x [expr { [tcl::mathop::+ {*}$flop_xs] / 16 }]
set flops_y [expr { [tcl::mathop::+ {*}$flop_ys] / 16 }]
set nearest ""
set distance ""
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [dict exists $is_new [[$iterm getInst] getName]] } {
      continue
    }
    lassign [::centre [$iterm getInst]] x y
    set span [expr { abs($x - $flops_x) + abs($y - $flops_y) }]
    if { $distance == "" || $span < $distance } {
      set nearest $net
      set distance $span
    }
  }
}

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set gate_clock [$gate findITerm CLK]
set best ""
set best_gap ""
set levels {}
for { set net $nearest } { $net != "" } { set net [dict get $parent $net] } {
  if { [dict get $inverted $net] || [::input_count $net] >= 8 } {
    continue
  }
  if { [$gate_clock getNet] != "NULL" } {
    $gate_clock disconnect
  }
  $gate_clock connect $net
  estimate_parasitics -placement
  set late [expr { [::flop_arrival $count_flops] - $mean }]
  lappend levels [format "%s %+.3f ns" [$net getName] $late]
  if { $best_gap == "" || abs($late) < $best_gap } {
    set best $net
    set best_gap [expr { abs($late) }]
  }
}
if { $best == "" } {
  utl::error FLW 959 "eco: no clk tree net to tap for the count's clock gate"
}
$gate_clock disconnect
$gate_clock connect $best
dict set changed_nets [$best getName] 1
estimate_parasitics -placement
::eco_report "clock: levels tried from [$nearest getName] upwards, count flops against the register mean: [join $levels {, }]"
::eco_report [format "clock: gate tapped at %s, count flops %+.3f ns from the register mean (%.3f ns) at the slow corner" \
  [$best getName] [expr { [::flop_arrival $count_flops] - $mean }] $mean]
write_db $results/eco_3_clock.odb

# scan
# The count's flops join the end of the shortest clk chain whose scan_out gate lies nearest them, in the order of
# a nearest-neighbour walk from the chain's last flop, and the gate then takes the last new flop. Each scan
# enable pin joins the scan enable net of the nearest release flop that has a free pin.
set chains [open $::env(ECO_SCAN_REPORT) r]
set lengths [dict create]
set report_lines {}
while { [gets $chains line] >= 0 } {
  lappend report_lines $line
  if { [regexp {^chain (\d+) clock clk length (\d+)} $line -> chain length] } {
    dict set lengths $chain $length
  }
}
close $chains
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set chosen ""
set distance ""
dict for {chain length} $lengths {
  if { $length != $shortest } {
    continue
  }
  set scan_gate [$block findInst "g_scan_out\\\[$chain\\\].u_scan_out.u_cell"]
  lassign [::centre $scan_gate] x y
  set span [expr { abs($x - $flops_x) + abs($y - $flops_y) }]
  if { $distance == "" || $span < $distance } {
    set chosen $chain
    set distance $span
  }
}
set scan_gate [$block findInst "g_scan_out\\\[$chosen\\\].u_scan_out.u_cell"]
set chain_end_pin [$scan_gate findITerm A]
set chain_end [$chain_end_pin getNet]
set last_flop ""
foreach iterm [$chain_end getITerms] {
  if { [$iterm isOutputSignal] } {
    set last_flop [$iterm getInst]
  }
}
if { $last_flop == "" || [$last_flop findITerm SCD] == "NULL" } {
  utl::error FLW 960 "eco: chain $chosen does not end on a scan flop"
}

set order {}
set remaining $count_flops
lassign [::centre $last_flop] here_x here_y
while { [llength $remaining] > 0 } {
  set next ""
  set distance ""
  foreach flop $remaining {
    lassign [::centre $flop] x y
    set span [expr { abs($x - $here_x) + abs($y - $here_y) }]
    if { $distance == "" || $span < $distance } {
      set next $flop
      set distance $span
    }
  }
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  lassign [::centre $next] here_x here_y
}

set previous $chain_end
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  dict set changed_nets [$previous getName] 1
  set previous [[$flop findITerm Q] getNet]
}
$chain_end_pin disconnect
$chain_end_pin connect $previous
dict set changed_nets [$previous getName] 1

set enable_nets {}
foreach inst [$block getInsts] {
  if { [dict exists $is_new [$inst getName]] || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if { $net != "NULL" } {
    lappend enable_nets $net
  }
}
set enable_nets [lsort -unique $enable_nets]
foreach flop $order {
  lassign [::centre $flop] x y
  set choice ""
  set distance ""
  foreach net $enable_nets {
    if { [::input_count $net] >= 8 } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [::centre [$iterm getInst]] other_x other_y
      set span [expr { abs($x - $other_x) + abs($y - $other_y) }]
      if { $distance == "" || $span < $distance } {
        set choice $net
        set distance $span
      }
    }
  }
  if { $choice == "" } {
    utl::error FLW 961 "eco: no scan enable net with a free pin"
  }
  [$flop findITerm SCE] connect $choice
  dict set changed_nets [$choice getName] 1
}

# the chain's new length and last flop in the stitch report of the variant
set new_length [expr { [dict get $lengths $chosen] + [llength $order] }]
set last_name [[lindex $order end] getName]
set stitch [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach line $report_lines {
  if { [regexp "^chain $chosen clock clk length" $line] } {
    regsub {length \d+} $line "length $new_length" line
    regsub {last \S+$} $line "last $last_name" line
  }
  puts $stitch $line
}
close $stitch
::eco_report "scan: chain $chosen grows from [dict get $lengths $chosen] to $new_length flops and ends on $last_name"
write_db $results/eco_4_scan.odb

# repair of the new and changed nets
# The release's cells can't be resized or removed, and the nets that the change leaves alone can't be buffered,
# so the repairs land on the change alone.
foreach inst [$block getInsts] {
  if { [dict exists $release_cells [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $changed_nets [$net getName]] && ![$net isSpecial] } {
    set new_net 0
    foreach iterm [$net getITerms] {
      if { [dict exists $is_new [[$iterm getInst] getName]] } {
        set new_net 1
      }
    }
    if { !$new_net } {
      $net setDoNotTouch 1
    }
  }
}
# the same hold margin as the flow's repair after the tree, since the new wires are only estimated here
set hold_margin 0.1
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
# the repair may also take out or rebuild new gates, so the list of new cells is read again
set added {}
set is_new [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $release_cells [$inst getName]] } {
    lappend added $inst
    dict set is_new [$inst getName] 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
::eco_report "repair: [llength $added] cells added in all"
write_db $results/eco_5_repair.odb

# decap cells back into the cleared rows before routing, as the flow places them
filler_placement -prefix ECO1_DECAP_ [list $::env(DECAP_CELLS) sg13g2_fill_1]
set decaps 0
foreach inst [$block getInsts] {
  if { [string match ECO1_DECAP_* [$inst getName]] } {
    if { [[$inst getMaster] getName] == "sg13g2_fill_1" } {
      odb::dbInst_destroy $inst
    } else {
      incr decaps
    }
  }
}
global_connect
::eco_report "placement: $decaps decap cells put back"

# routing
# Every net at a new cell, and every release net whose pins changed, loses its wires and is routed again.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
::eco_report "routing: [dict size $touched] nets routed again"
write_db $results/eco_6_route.odb

# what the change added, resized, removed and moved, counted against the release
set counts [dict create added 0 resized 0 removed 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if { $type == "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $release_cells $name] } {
    dict incr counts added
  } else {
    lassign [dict get $release_cells $name] master location
    if { $master != [[$inst getMaster] getName] } {
      dict incr counts resized
    }
    if { $location != [$inst getLocation] } {
      dict incr counts moved
    }
  }
}
dict for {name entry} $release_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" && ![string match *fill* [lindex $entry 0]] && ![string match *decap* [lindex $entry 0]] } {
    dict incr counts removed
  }
}
::eco_report "cells: [dict get $counts added] added, [dict get $counts resized] resized, [dict get $counts removed] removed, [dict get $counts moved] moved (fill and decap cells aside)"
close $report
