set report_file [expr { [info exists ::env(CROSSTALK_REPORT)] ? $::env(CROSSTALK_REPORT) : "$::env(REPORTS_DIR)/crosstalk.rpt" }]
set block [ord::get_db_block]
if { $block == "NULL" } {
  utl::error FLW 950 "crosstalk report: no design is loaded"
}

# candidate nets
set reset_pins {RESET_B SET_B}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set resets [dict create]
set ties [dict create]
set memory_pins {}
set reset_starts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$master isBlock] && [$iterm isInputSignal] } {
      lappend memory_pins $iterm
    }
    if { [lsearch -exact $tie_cells [$master getName]] >= 0 && [$iterm isOutputSignal] } {
      dict set ties [$net getName] $net
    }
    if { [lsearch -exact $reset_pins [[$iterm getMTerm] getName]] >= 0 && $net != "NULL" } {
      lappend reset_starts $net
    }
  }
}
# back from the set and reset pins through buffers and inverters, and through the test muxes to their data and
# select inputs: the synchronizer's output and the test mode ahead of every reset pin in functional mode
set pending $reset_starts
set test_muxes [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { [dict exists $resets [$net getName]] } {
    continue
  }
  dict set resets [$net getName] $net
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  set repeater [expr { $cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]) }]
  set mux [string match sg13g2_mux2_* $master]
  if { !$repeater && !$mux } {
    continue
  }
  if { $mux } {
    dict set test_muxes [[$driver getInst] getName] 1
  }
  foreach pin [[$driver getInst] getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      lappend pending [$pin getNet]
    }
  }
}
if { [dict size $test_muxes] == 0 } {
  utl::error FLW 959 "crosstalk report: the trace from the reset pins passed no test mux"
}
if { [dict size $resets] == 0 || [llength $memory_pins] == 0 } {
  utl::error FLW 951 "crosstalk report: [dict size $resets] reset nets and [llength $memory_pins] memory pins found"
}

# Every net must carry estimated or extracted wire, else the router has no figure for it.
set memory_nets [dict create]
foreach iterm $memory_pins {
  dict set memory_nets [[$iterm getNet] getName] [$iterm getNet]
}
# A net whose pins lie within a few microns may have no global route; any other net without wire fails.
set short_span [expr { 10 * [$block getDbUnitsPerMicron] }]
set short_nets {}
foreach name [lsort -unique [concat [dict keys $resets] [dict keys $ties] [dict keys $memory_nets]]] {
  if { [get_property [get_nets $name] wire_capacitance] <= 0.0 } {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span > $short_span || [llength [$net getBTerms]] > 0 } {
      utl::error FLW 952 "crosstalk report: $name has no wire parasitics, so its estimate can't be read"
    }
    lappend short_nets $name
  }
}

# memory inputs against the slew limit
set slew_aim 0.6
set memory_rows {}
set corners [expr { [info exists ::env(CORNERS)] ? $::env(CORNERS) : {} }]
set readings [dict create]
dict for {net_name net} $memory_nets {
  foreach corner [expr { $corners == {} ? {{}} : $corners }] {
    sta::redirect_string_begin
    if { $corner == {} } {
      report_check_types -max_slew -net $net_name -max_count 1000 -digits 4
    } else {
      report_check_types -max_slew -net $net_name -max_count 1000 -digits 4 -corner $corner
    }
    foreach line [split [sta::redirect_string_end] "\n"] {
      lassign $line pin limit slew
      if { [string is double -strict $limit] && [string is double -strict $slew] && $limit > 0 } {
        set aim [expr { $slew_aim * $limit }]
        if { ![dict exists $readings $pin] || $slew / $aim > [lindex [dict get $readings $pin] 0] / [lindex [dict get $readings $pin] 1] } {
          dict set readings $pin [list $slew $aim]
        }
      }
    }
  }
}
foreach iterm $memory_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if { ![dict exists $readings $pin_name] } {
    utl::error FLW 953 "crosstalk report: no slew or limit for $pin_name"
  }
  lappend memory_rows [concat [list [[$iterm getNet] getName] $pin_name] [dict get $readings $pin_name]]
}

# shared ties by their pins of blocks, and of those the memory pins that act in functional mode: the write bit
# mask, the BIST enable and the delay pins
set tie_limit 1
set tie_rows {}
set functional_patterns {A_BM* A_BIST_EN A_DLY}
set functional_shared 0
dict for {name net} $ties {
  set block_pins 0
  set functional 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      incr block_pins
      foreach pattern $functional_patterns {
        if { [string match $pattern [[$iterm getMTerm] getName]] } {
          incr functional
        }
      }
    }
  }
  if { $functional > 0 && $block_pins > $tie_limit } {
    incr functional_shared
  }
  set wire [expr { [get_property [get_nets $name] wire_capacitance] * 1e3 }]
  lappend tie_rows [list $name [expr { [$net getITermCount] - 1 }] $block_pins $wire $functional]
}

# The repair names only the worst net of a kind, so reset and tie nets are held under dont_touch in a trial
# and reset nets are let go one at a time as it names them. It skips inputs of blocks under dont_touch, so
# these stay free.
proc ::crosstalk_repair { } {
  set margin [expr { [info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0 }]
  utl::redirectStringBegin
  set failed [catch {
    global_route -start_incremental
    repair_design -cap_margin $margin
    global_route -end_incremental
    estimate_parasitics -global_routing
  } message]
  set text [utl::redirectStringEnd]
  if { $failed } {
    utl::error FLW 954 "crosstalk report: repair_design failed: $message"
  }
  return $text
}

proc ::crosstalk_hold { nets hold } {
  foreach net $nets {
    set driver [$net getFirstOutput]
    if { $hold } {
      $net setDoNotTouch 1
      if { $driver != "NULL" } {
        [$driver getInst] setDoNotTouch 1
      }
    } else {
      $net setDoNotTouch 0
      if { $driver != "NULL" } {
        [$driver getInst] setDoNotTouch 0
      }
    }
  }
}

set held [concat [dict values $resets] [dict values $ties]]
set kept_nets {}
set kept_insts {}
foreach net $held {
  if { [$net isDoNotTouch] } {
    lappend kept_nets $net
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [[$driver getInst] isDoNotTouch] } {
    lappend kept_insts [$driver getInst]
  }
}

set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}
begin_trial
::crosstalk_hold $held 1
set text [::crosstalk_repair]
set first_text $text
set flips [dict create]
set first_count 0
set last_count ""
while { [regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
    $text -> count name figure] } {
  # a net that an earlier cure made ends the count
  if { ![dict exists $resets $name] && ![dict exists $nets_before $name] } {
    break
  }
  if { ![dict exists $resets $name] || [dict exists $flips $name] || ($last_count != "" && $count > $last_count) } {
    end_trial -undo
    utl::error FLW 955 "crosstalk report: the repair named $name ($count nets) out of turn"
  }
  if { $last_count == "" } {
    set first_count $count
  }
  dict set flips $name [list $figure [expr { [dict size $flips] + 1 }] $count]
  set last_count $count
  [dict get $resets $name] setDoNotTouch 0
  set text [::crosstalk_repair]
}
if { [dict size $flips] < $first_count } {
  end_trial -undo
  utl::error FLW 955 "crosstalk report: the repair counted $first_count reset nets over and named [dict size $flips]"
}
end_trial -undo

::crosstalk_hold $held 0
foreach net $kept_nets {
  $net setDoNotTouch 1
}
foreach inst $kept_insts {
  $inst setDoNotTouch 1
}

# own readings against the repair's count and worst
set memory_over [lmap row $memory_rows { expr { [lindex $row 2] > [lindex $row 3] ? $row : [continue] } }]
set memory_worst [lindex [lsort -real -decreasing -index 2 $memory_rows] 0]
if { [regexp {RSZ-9973\] Switching neighbours could put (\d+) input\(s\) of blocks over their limit of slew: (\S+) has ([0-9.]+)} \
    $first_text -> count pin figure] } {
  set reading [lsearch -exact -inline -index 1 $memory_rows $pin]
  if { $count > [llength $memory_over] || $reading == "" || abs($figure - [lindex $reading 2]) > 0.002 } {
    utl::error FLW 956 "crosstalk report: the repair leaves $count memory inputs over, worst $pin $figure;\
      the slews give [llength $memory_over] over and [lrange $reading 1 2] there"
  }
}
set tie_over [lmap row $tie_rows { expr { [lindex $row 2] > $tie_limit ? $row : [continue] } }]
set tie_stated ""
if { [regexp {RSZ-9918\] (\d+) constant output\(s\)} $first_text -> tie_stated] && $tie_stated != [llength $tie_over] } {
  utl::error FLW 957 "crosstalk report: the repair finds $tie_stated ties over, the pin counts give [llength $tie_over]"
}

# report
set stream [open $report_file w]
set row_format "%-56s %-7s %-9s %-9s %-5s %s"
puts $stream [format $row_format net kind figure limit state detail]
foreach name [lsort [dict keys $resets]] {
  if { [dict exists $flips $name] } {
    lassign [dict get $flips $name] figure order count
    puts $stream [format $row_format $name reset $figure - over "of the supply, named $order of $count"]
  } else {
    puts $stream [format $row_format $name reset - - ok "not named by the repair"]
  }
}
foreach row [lsort -index 0 $tie_rows] {
  lassign $row name loads block_pins wire functional
  puts $stream [format $row_format $name tie $block_pins $tie_limit [expr { $block_pins > $tie_limit ? "over" : "ok" }] \
    [format "pins of blocks, %d acting in functional mode, %d loads, %.1f fF wire" $functional $loads $wire]]
}
foreach row [lsort -index 1 $memory_rows] {
  lassign $row name pin slew aim
  puts $stream [format $row_format $name memory [format %.3f $slew] [format %.3f $aim] \
    [expr { $slew > $aim ? "over" : "ok" }] "ns slew at $pin"]
}
set reset_worst [expr { $first_count == 0 ? "" : [lindex [lsort -real -decreasing -index 0 [dict values $flips]] 0 0] }]
set summary [format "summary: reset %d nets through %d test muxes, %d over, worst %s; tie %d nets, %d over %d pins of blocks%s,\
  %d of them with a pin acting in functional mode; memory %d pins, %d over the slew aim, worst %.3f ns at %s" \
  [dict size $resets] [dict size $test_muxes] $first_count [expr { $reset_worst == "" ? "within" : $reset_worst }] \
  [llength $tie_rows] [llength $tie_over] $tie_limit [expr { $tie_stated == "" ? "" : " (repair: $tie_stated)" }] \
  $functional_shared [llength $memory_rows] [llength $memory_over] [lindex $memory_worst 2] [lindex $memory_worst 1]]
foreach name $short_nets {
  puts $stream "note: $name has no global route, its pins lie within 10 um"
}
puts $stream $summary
close $stream
utl::info FLW 958 "crosstalk report: $summary"
