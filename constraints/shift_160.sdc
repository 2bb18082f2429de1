# clocks, both 25 MHz during shift and asynchronous to each other
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_en is high while the chains shift, so every clock gate is open and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in test, so the tester drives both resets past their synchronizers
set_case_analysis 1 [get_ports test_mode]

set here [file dirname [info script]]
source [file join $here boundary.sdc]

# port delays count from the mean register arrival once the tree is built (::clock_tree_built 1), else from the clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

source [file join $here interfaces_160.sdc]

# scan chains 0 to 6 on clk and chain 7 on pclk, each port at a quarter of the shift period
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 10.0 $ports
set_input_delay {*}$core_clock -min 0.0 $ports
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 10.0 $ports
set_output_delay {*}$core_clock -min 0.0 $ports
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

source [file join $here crossings_160.sdc]
