# clocks
create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_en is low in functional operation, so every clock gate follows its enable and every flop takes D
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, so both resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

set here [file dirname [info script]]
source [file join $here boundary.sdc]

# port delays count from the mean register arrival once the tree is built (::clock_tree_built 1), else from the clock
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

source [file join $here interfaces_160.sdc]

# Scan ports are idle in this mode, because scan_en holds the outputs low and the flops ignore their scan inputs.
# Chains 0 to 6 are on clk and chain 7 on pclk, and each port gets a quarter of its clock's period.
set ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 1.56 $ports
set_input_delay {*}$core_clock -min 0.0 $ports
set_input_delay {*}$apb_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set ports [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 1.56 $ports
set_output_delay {*}$core_clock -min 0.0 $ports
set_output_delay {*}$apb_clock -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

source [file join $here crossings_160.sdc]
