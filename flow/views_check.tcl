# the hand-off views read back in a wrapper, as the chip reads them
set top $::env(VIEW_TOP)
set work $::env(CHECK_WORK)
file mkdir $work

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)

# wrapper netlist, one port for each signal pin of the abstract
set buses {}
foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(.+)\[(\d+)\]$} [$mterm getName] -> base bit] } {
    dict lappend buses $base [list $direction $bit]
  } else {
    dict lappend buses [$mterm getName] [list $direction ""]
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set direction [lindex $bits 0 0]
  if { [lindex $bits 0 1] == "" } {
    lappend declarations "  $direction $name;"
  } else {
    set indices [lmap bit $bits { lindex $bit 1 }]
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    if { $high - $low + 1 != [llength $indices] } {
      error "views check: bus $name of $top has gaps"
    }
    lappend declarations "  $direction \[$high:$low\] $name;"
  }
  lappend connections "    .$name\($name\)"
}
set wrapper ${top}_chip
set netlist [open $work/$wrapper.v w]
puts $netlist "module $wrapper ([join [dict keys $buses] {, }]);"
puts $netlist [join $declarations "\n"]
puts $netlist "  $top u_block (\n[join $connections ",\n"]\n  );"
puts $netlist "endmodule"
close $netlist
read_verilog $work/$wrapper.v
link_design $wrapper

# The wrapper's constraints are the hand-off SDC with every port delay counted from a virtual clock that
# arrives with the block's budget reference register, so that the outside launches and captures where the
# block's own sign-off assumes. Statements on the block's inner cells and pins have no object here.
set references {}
set timing [open $::env(FLAT_TIMING) r]
foreach line [split [read $timing] "\n"] {
  set fields [split $line "\t"]
  if { [lindex $fields 0] == "reference" } {
    dict set references [lindex $fields 1] [lrange $fields 3 4]
  }
}
close $timing

set handoff [open $::env(BLOCK_SDC) r]
set text [read $handoff]
close $handoff
set sdc [open $work/$wrapper.sdc w]
set statement ""
set dropped 0
foreach line [split $text "\n"] {
  append statement $line "\n"
  if { ![info complete $statement] || [regexp {\\\n$} $statement] } {
    continue
  }
  set command [string trim [string map {"\\\n" " "} $statement]]
  set statement ""
  regexp {^\S*} $command verb
  if { $verb == "" || [string index $verb 0] == "#" || $verb == "current_design" } {
    continue
  }
  if { $verb in {set_input_delay set_output_delay} } {
    if { ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $command -> clock] || ![dict exists $references $clock] } {
      error "views check: no budget reference for: $command"
    }
    set outside [expr { $verb == "set_input_delay" ? "${clock}_launch" : "${clock}_capture" }]
    regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $command {} command
    regsub {\-clock \[get_clocks \{\S+\}\]} $command "-clock \[get_clocks \{$outside\}\]" command
  } elseif { [regexp {get_cells|get_pins|get_nets} $command] } {
    incr dropped
    continue
  }
  if { $verb == "set_driving_cell" && [info exists ::env(INPUT_RAMP)] } {
    continue
  }
  puts $sdc $command
  # The block's sign-off takes the reference register's late arrival for setup and its early arrival for hold,
  # at launch and capture alike, so the capturing clock gets its latencies the other way round.
  if { $verb == "create_clock" } {
    regexp {\-name (\S+)} $command -> name
    regexp {\-period \S+( \-waveform \{[^\}]*\})?} $command shape
    lassign [dict get $references $name] early late
    puts $sdc "create_clock -name ${name}_launch $shape"
    puts $sdc "set_clock_latency -source -min $early \[get_clocks ${name}_launch\]"
    puts $sdc "set_clock_latency -source -max $late \[get_clocks ${name}_launch\]"
    puts $sdc "create_clock -name ${name}_capture $shape"
    puts $sdc "set_clock_latency -source -min $late \[get_clocks ${name}_capture\]"
    puts $sdc "set_clock_latency -source -max $early \[get_clocks ${name}_capture\]"
  }
  if { $verb == "set_clock_uncertainty" } {
    puts $sdc "${command}_launch"
    puts $sdc "${command}_capture"
  }
}
# an ideal ramp at every input, as the view was characterized, in place of the driving cells
if { [info exists ::env(INPUT_RAMP)] } {
  puts $sdc "set_input_transition $::env(INPUT_RAMP) \[all_inputs\]"
}
close $sdc
puts "views check: wrapper SDC written, $dropped statements on inner objects left out"
source $work/$wrapper.sdc

# worst setup and hold through each port, and the view's own figure on that path
set out [open $::env(PORT_TIMING) w]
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
      set slack [get_property $path slack]
      set target [$path target_clk]
      set clock [expr { $target == "NULL" ? "" : [regsub {_capture$} [get_name $target] {}] }]
      # pin arrivals update the search and free the path ends
      if { $direction == "input" } {
        set figure [expr { [$path margin] * 1e9 }]
      } else {
        set clock_pin [get_pins u_block/[get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
        set launch [get_property $clock_pin arrival_${delay}_rise]
        set figure [expr { [get_property [get_pins u_block/$name] arrival_${delay}_rise] - $launch }]
      }
      lappend row $slack $clock $figure
    }
    puts $out [join $row "\t"]
  }
}
close $out
