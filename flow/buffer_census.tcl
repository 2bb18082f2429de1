# clock tree and hold buffers of a layout, with the area of every kind of standard cell
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(CENSUS_REPORT) w]

proc ::cell_area { inst } {
  set master [$inst getMaster]
  expr { [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu) }
}

proc ::output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return ""
}

# the net ahead of a chain of hold buffers, and whether an input port drives it, directly or by its port buffer
proc ::from_input_port { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    if { [string match hold* [$driver getName]] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match input* [$driver getName]] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
  }
}

proc ::count { name key { amount 1 } } {
  upvar #0 $name table
  if { ![info exists table($key)] } {
    set table($key) 0
  }
  set table($key) [expr { $table($key) + $amount }]
}

proc ::print_table { title name } {
  upvar #0 $name table
  puts $::report $title
  foreach key [lsort -dictionary [array names table]] {
    puts $::report "  $key: [format %g $table($key)]"
  }
}

# area by kind of cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if { [$master isBlock] || [string match *fill* $cell] || [string match *decap* $cell] \
    || [string match *antenna* $cell] || [string match *tap* $cell] } {
    continue
  }
  if { [regexp {^clkbuf_|_clock_(tap|root)$} $name] } {
    set kind "clock tree buffers"
  } elseif { [string match hold* $name] } {
    set kind "hold buffers"
  } elseif { [string match *tie* $cell] } {
    set kind "tie cells"
  } elseif { [$master findMTerm SCD] != "NULL" } {
    set kind "scan flops"
  } elseif { [regexp {^sg13g2_(buf|inv)_} $cell] } {
    set kind "other buffers and inverters"
  } else {
    set kind "logic"
  }
  ::count kind_cells $kind
  ::count kind_area $kind [::cell_area $inst]
  ::count kind_area total [::cell_area $inst]
}
::print_table "cells by kind" kind_cells
::print_table "area by kind, um2" kind_area

# The tree is walked from each clock port through buffers and inverters; a clock gate starts a branch of its own
# one level further down. A buffer's sinks are the register, gate and memory clock pins that it drives.
foreach clock {clk pclk} {
  set pending [list [list [[$block findBTerm $clock] getNet] 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set next [::output_net $inst]
      if { [regexp {^sg13g2_(buf|inv)_} $cell] && $next != "" } {
        set sinks 0
        foreach load [$next getITerms] {
          if { [$load isInputSignal] && ![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]] } {
            incr sinks
          }
        }
        ::count tree_level "$clock level [expr { $level + 1 }]"
        ::count tree_cell "$clock $cell"
        if { $sinks > 0 } {
          ::count tree_sinks "$clock buffers driving [format %2d $sinks] sinks"
        }
        lappend pending [list $next [expr { $level + 1 }]]
      } elseif { [string match *lgcp* $cell] && $next != "" } {
        lappend pending [list $next [expr { $level + 1 }]]
      }
    }
  }
}
::print_table "clock tree buffers by level (a gate counts as a level)" tree_level
::print_table "clock tree buffers by cell" tree_cell
::print_table "clock tree buffers by the number of register, gate and memory pins that they drive" tree_sinks

# hold buffers by the pins at the end of their chain
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set classes {}
  set pending [list [::output_net $inst]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [llength [$net getBTerms]] > 0 } {
      lappend classes "output ports"
    }
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      set sink [$load getInst]
      set pin [[$load getMTerm] getName]
      if { [string match hold* [$sink getName]] } {
        lappend pending [::output_net $sink]
      } elseif { [[$sink getMaster] isBlock] } {
        lappend classes "memory inputs"
      } elseif { $pin == "SCD" } {
        lappend classes "scan shift hops"
      } else {
        lappend classes "functional register inputs"
      }
    }
  }
  # a chain that starts at an input port counts as a port path
  if { [::from_input_port [[$inst findITerm A] getNet]] } {
    set classes [list "paths from input ports"]
  }
  set key [join [lsort -unique $classes] " and "]
  ::count hold_class $key
  ::count hold_cell "$key, [[$inst getMaster] getName]"
}
::print_table "hold buffers by the pins that they serve" hold_class
::print_table "hold buffers by cell" hold_cell
close $report
