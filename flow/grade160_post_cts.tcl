source $::env(FLOW_DIR)/post_cts.tcl

# scan port buffers
# Placement puts the scan ports' buffers by the chain ends, up to 1.45 mm from their pins in the east part of the
# south edge. The chip's driver would then drive the long input wires and a sg13g2_buf_1 the long output wires,
# which the block's timing views, with a lumped pin load, time 17 to 49 ps away from flat timing. Each input buffer
# moves to its pin and each scan port buffer takes sg13g2_buf_4, so the long wires lie inside the block behind a
# sharp edge.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set moved 0
set sized 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] != 1 || [llength [[$bterm getNet] getITerms]] != 1 } {
    utl::error FLW 950 "scan port [$bterm getName] does not meet exactly one buffer"
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster $strong
  incr sized
  if { [$bterm getIoType] == "INPUT" } {
    set box [$bterm getBBox]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$strong getWidth]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$strong getHeight]) }]
    $buffer setLocation $x $y
    incr moved
  }
}
utl::info FLW 951 "scan ports: $sized buffers take sg13g2_buf_4, $moved of them moved to their pins"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $::env(FLOW_DIR)/timing_report.tcl
