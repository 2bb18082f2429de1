# flat timing of the routed block at its ports, one corner and mode a session
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
read_spef $::env(VIEW_SPEF)

# with INPUT_RAMP, an ideal ramp at every input in place of the driving cells
if { [info exists ::env(INPUT_RAMP)] } {
  proc set_driving_cell { args } {}
}
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(INPUT_RAMP)] } {
  set_input_transition $::env(INPUT_RAMP) [all_inputs]
}

set out [open $::env(PORT_TIMING) w]

# the register that each clock's port budgets count from, as the constraints chose it at this corner, and the
# mean arrival over the registers
write_sdc $::env(PORT_TIMING).sdc
set sdc [open $::env(PORT_TIMING).sdc r]
set references {}
foreach line [split [read $sdc] "\n"] {
  if { [regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
    dict set references $clock $pin
  }
}
close $sdc
dict for {clock pin} $references {
  set pin [get_pins $pin]
  puts $out [join [list reference $clock [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [mean_clock_arrival $clock]] "\t"]
}

# worst setup and hold through each port
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clocks } {
    continue
  }
  set direction [get_property $port direction]
  foreach {check delay} {setup max hold min} {
    if { $direction == "input" } {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    set row [list port $name $direction $check]
    if { [llength $paths] == 0 } {
      lappend row none
    } else {
      set path [lindex $paths 0]
      set far [expr { $direction == "input" ? "endpoint" : "startpoint" }]
      set cell [get_cells -of_objects [get_property $path $far]]
      lappend row [get_property $path slack] [get_full_name [get_property $path $far]] \
        [expr { [get_property $cell is_memory] ? "memory" : "logic" }]
    }
    puts $out [join $row "\t"]
  }
}
close $out
