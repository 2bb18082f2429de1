# A driver with no load has no wire to extract (an input that the logic ignores), so it is counted apart from
# the others. A driver whose name is not found again counts as loaded.
proc driver_has_load { name } {
  # a port's net carries the port's name
  if { [llength [get_ports -quiet $name]] == 1 } {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  if { [llength $nets] == 0 } {
    return 1
  }
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] != "output" } {
        return 1
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if { [get_property $port direction] != "input" } {
        return 1
      }
    }
  }
  return 0
}

proc report_annotation { prefix } {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts [dict create]
  set unloaded 0
  set kind ""
  foreach line [split $text "\n"] {
    if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> kind] } {
      dict set counts $kind 0
    } elseif { $kind != "" && [regexp {^ (\S.*)$} $line -> driver] } {
      if { [driver_has_load $driver] } {
        dict incr counts $kind
        puts "$prefix: unannotated $driver"
      } else {
        incr unloaded
      }
    }
  }
  dict for {kind count} $counts {
    puts "$prefix: annotation $kind $count"
  }
  puts "$prefix: unloaded $unloaded"
}
