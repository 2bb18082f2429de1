# layout and its wires at one corner
foreach lef $::env(SPREAD_LEFS) {
  read_lef $lef
}
foreach lib $::env(SPREAD_LIBS) {
  read_liberty $lib
}
read_def $::env(SPREAD_DEF)
read_spef $::env(SPREAD_SPEF)

# port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
cd $::env(SPREAD_ROOT)
source $::env(SPREAD_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints asked for clock arrivals before they set the output loads, and the nets keep the loads of
# that moment. Reading the wires again brings the loads in.
read_spef $::env(SPREAD_SPEF)

set out [open $::env(SPREAD_OUT) w]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if { [regexp -all {Found \d+} $text] != 2 || ![regexp {Found (\d+) partially} $text -> bare] } {
  error "cannot read report_parasitic_annotation"
}

# a driver whose net reaches nothing (an unread input) needs no wires
set block [ord::get_db_block]
foreach line [split $text \n] {
  set name [string map {\\ {}} [string trim $line]]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" } {
    set net [$bterm getNet]
  } else {
    set net [[[$block findInst [file dirname $name]] findITerm [file tail $name]] getNet]
  }
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    puts "no parasitics: $name"
    incr bare
  }
}
puts $out "unannotated_drivers\t$bare"

# worst path of every endpoint
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [format %.6f [expr { [$end slack] * 1e9 }]]
    set start [get_full_name [get_property $end startpoint]]
    puts $out [join [list slack $side [$end check_role] $slack [get_full_name [$end pin]] $start] \t]
  }
  puts $out [format "worst\t%s\t%.6f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts $out end
close $out
