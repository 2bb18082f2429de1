source $::env(FLOW_DIR)/post_cts.tcl

# scan output buffers
# Placement puts the scan outputs' buffers by the chain ends, up to 1.24 mm from their pins in the east part of the
# south edge. The block's timing views reduce the wire that such a buffer drives to a pin load and time the port up to
# 18 ps away from flat timing. Each scan output buffer moves to its pin and takes sg13g2_buf_4, so that the long wire
# lies inside the block. The scan input buffers stay by their chains.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [$iterm getInst]
    }
  }
  if { [llength $buffers] != 1 || [llength [[$bterm getNet] getITerms]] != 1 } {
    utl::error FLW 950 "scan output [$bterm getName] does not meet exactly one buffer"
  }
  set buffer [lindex $buffers 0]
  $buffer swapMaster $strong
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$strong getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$strong getHeight]) }]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 951 "scan outputs: $moved buffers of sg13g2_buf_4 moved to their pins"

# scan input hold
# The flow reads hold on the scan inputs' paths about 0.09 ns more optimistically than sign-off, which reads the
# kit's Liberty: scan_in[5] at -0.019 and -0.007 ns against +0.075 ns by the flow at the fast corner. For the rest of
# the flow these inputs' minimum delay is 0.1 ns earlier, so that hold repair pads their paths by that much more.
set_input_delay {*}$core_clock -min -0.1 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$apb_clock -min -0.1 [get_ports {scan_in[7]}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set timing_report $::env(REPORTS_DIR)/4_cts_timing.rpt
source $::env(FLOW_DIR)/timing_report.tcl
