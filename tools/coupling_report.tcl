# coupling over total capacitance, from an extraction of the routed wires with couplings listed by pairs of nets,
# on every net ahead of a set or reset pin (through the test muxes), every tie net that holds a memory pin acting
# in functional mode, and every memory address net. Sourced by coupling_session.tcl with the layout loaded.
set report_file $::env(COUPLING_REPORT)
set block [ord::get_db_block]
if { $block == "NULL" } {
  utl::error FLW 980 "coupling report: no design is loaded"
}

extract_parasitics -for_timing -pairs -ext_model_file $::env(COUPLING_RCX_RULES)

# candidate nets by kind
set kinds [dict create]
set reset_starts {}
set functional_patterns {A_BM* A_DLY A_BIST_EN}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if { $pin == "RESET_B" || $pin == "SET_B" } {
      lappend reset_starts $net
    }
    if { [$master isBlock] && [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      set tied [expr { $driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] }]
      foreach pattern $functional_patterns {
        if { $tied && [string match $pattern $pin] } {
          dict set kinds [$net getName] tie
        }
      }
      if { [string match A_ADDR* $pin] } {
        dict set kinds [$net getName] address
      }
    }
  }
}
set pending $reset_starts
set muxes 0
set seen [dict create]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  dict set kinds [$net getName] reset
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
  incr muxes $mux
  foreach pin [[$driver getInst] getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
      lappend pending [$pin getNet]
    }
  }
}
foreach kind {reset tie address} {
  if { [llength [lsearch -all [dict values $kinds] $kind]] == 0 } {
    utl::error FLW 981 "coupling report: no $kind net found"
  }
}
if { $muxes == 0 } {
  utl::error FLW 981 "coupling report: the trace from the reset pins passed no test mux"
}

proc ::driver_pin { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    return ""
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return ""
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
proc ::pin_slew { pin } {
  if { $pin == "" } {
    return "-"
  }
  set found [get_pins -quiet $pin]
  if { $found == "" } {
    return "-"
  }
  format %.3f [get_property $found slew_max]
}

# one net: its total, named and unnamed coupling, and its neighbours by coupling
set rows {}
dict for {name kind} $kinds {
  sta::redirect_string_begin
  report_net_couplings -corner slow $name
  set text [sta::redirect_string_end]
  set total ""
  set neighbours {}
  foreach line [split $text "\n"] {
    if { [string trim $line] == "" } {
      continue
    }
    if { [regexp {^Net (\S+): ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)$} $line -> net total coupled unnamed] } {
      continue
    }
    if { [regexp {^  (\S+) ([0-9.]+)$} $line -> other value] } {
      lappend neighbours [list $other $value]
      continue
    }
    utl::error FLW 982 "coupling report: unparsed line for $name: $line"
  }
  if { $total == "" || $total <= 0.0 } {
    utl::error FLW 983 "coupling report: no capacitance read for $name"
  }
  set ratio [expr { ($coupled + $unnamed) / $total }]
  set neighbours [lsort -real -decreasing -index 1 $neighbours]
  set wire [[$block findNet $name] getWire]
  set length [expr { $wire == "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron]) }]
  set driver [::driver_pin $name]
  set cell [expr { $driver == "" ? "port" : [[[[[$block findNet $name] getFirstOutput] getInst] getMaster] getName] }]
  set top {}
  foreach entry [lrange $neighbours 0 2] {
    lassign $entry other value
    lappend top "$other [format %.2f $value] fF slew [::pin_slew [::driver_pin $other]]"
  }
  lappend rows [list $name $kind $ratio $total [expr { $coupled + $unnamed }] $length $cell \
    [expr { [[$block findNet $name] getITermCount] - 1 }] [::pin_slew $driver] [join $top "; "]]
}

# the whole design's share of coupling, for reference
sta::redirect_string_begin
report_net_couplings -corner slow
set text [sta::redirect_string_end]
if { ![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+), unnamed ([0-9.]+)\.} $text -> all_total all_coupled all_unnamed] } {
  utl::error FLW 985 "coupling report: no sums over the design: $text"
}
set design_ratio [expr { ($all_coupled + $all_unnamed) / $all_total }]

# report: every net, then each kind's distribution and worst nets
set stream [open $report_file w]
puts $stream [format "%-44s %-8s %-6s %-9s %-9s %-8s %-14s %-5s %-6s %s" net kind ratio total_fF coupled length_um \
  driver loads slew "largest neighbours (fF, driver slew in ns)"]
foreach row [lsort -index 0 $rows] {
  lassign $row name kind ratio total coupled length cell loads slew top
  puts $stream [format "%-44s %-8s %-6.3f %-9.2f %-9.2f %-8.1f %-14s %-5d %-6s %s" $name $kind $ratio $total $coupled \
    $length $cell $loads $slew $top]
}
set summaries {}
foreach kind {reset tie address} {
  set ratios [lsort -real [lmap row $rows { expr { [lindex $row 1] == $kind ? [lindex $row 2] : [continue] } }]]
  set count [llength $ratios]
  set median [lindex $ratios [expr { $count / 2 }]]
  set p90 [lindex $ratios [expr { min($count - 1, int(0.9 * $count)) }]]
  set over [llength [lmap ratio $ratios { expr { $ratio > $design_ratio ? 1 : [continue] } }]]
  set worst [lrange [lsort -real -decreasing -index 2 [lmap row $rows { expr { [lindex $row 1] == $kind ? $row : [continue] } }]] 0 4]
  puts $stream "$kind: $count nets, ratio min [format %.3f [lindex $ratios 0]] median [format %.3f $median] 90% [format %.3f $p90]\
    max [format %.3f [lindex $ratios end]], $over over the design's [format %.3f $design_ratio]; worst: [join [lmap row $worst { format "%s %.3f" [lindex $row 0] [lindex $row 2] }] ", "]"
  lappend summaries [format "%s %d nets, median %.3f, max %.3f" $kind $count $median [lindex $ratios end]]
}
set summary "summary: coupling over total capacitance (design [format %.3f $design_ratio]): [join $summaries {; }]"
puts $stream $summary
close $stream
utl::info FLW 984 "coupling report: $summary"
