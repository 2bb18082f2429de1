source $::env(FLOW_DIR)/post_cts.tcl

# scan port buffers
# Placement puts the scan ports' buffers by the chain ends, up to 1.45 mm from their pins in the east part of the
# south edge, so the chip's driver drives the long input wires and the port buffers the long output wires. The
# block's timing views reduce such a wire to a pin load and time these ports 18 to 49 ps away from flat timing.
# Each scan port buffer moves to its pin and takes sg13g2_buf_4, so that the long wires lie inside the block.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set moved 0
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
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$strong getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$strong getHeight]) }]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 951 "scan ports: $moved buffers of sg13g2_buf_4 moved to their pins"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $::env(FLOW_DIR)/timing_report.tcl
