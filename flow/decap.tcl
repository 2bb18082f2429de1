# decap cells in the free row space
# They go in ahead of detailed routing, so the router sees their Metal1. Placed after routing they break the
# kit's Metal1 spacing rule. The placer has to close every gap, so the narrowest fill cell takes the rest and
# is taken out again, leaving those sites to the fill cells after routing.
filler_placement -prefix DECAP_ [list $::env(DECAP_CELLS) sg13g2_fill_1]
set decaps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match DECAP_* [$inst getName]] } {
    if { [[$inst getMaster] getName] == "sg13g2_fill_1" } {
      odb::dbInst_destroy $inst
    } else {
      incr decaps
    }
  }
}
puts "decap: $decaps cells of $::env(DECAP_CELLS)"
global_connect
check_placement
