# apb bridge crossings between pclk and clk
# Each signal here is held at its source until the other side has taken it through a two-stage synchronizer, so
# its delay needs only a bound of one core period, clock latency left out. The two clocks are asynchronous, so a
# hold check between them has no meaning.
set crossing_delay 6.25

# the request toggle is held until acknowledged and enters the core-side synchronizer, so only its delay is bounded
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells {*.req_toggle*}] -to [get_pins {*.u_req_sync.first_stage*/D}]
# the request toggle is sampled asynchronously by clk, so it has no hold relation to a clk edge
set_false_path -hold -from [get_cells {*.req_toggle*}] -to [get_pins {*.u_req_sync.first_stage*/D}]

set held [get_cells {*.held_addr* *.held_write* *.held_wdata*}]
# address, direction and write data stay still in pclk until the request toggle has passed its synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from $held -to [get_clocks clk]
# the held request is loaded in clk two cycles after it settles, so no hold relation to a clk edge exists
set_false_path -hold -from $held -to [get_clocks clk]

# the acknowledge toggle is held until the next request and enters the apb-side synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells {*.ack_toggle*}] -to [get_pins {*.u_ack_sync.first_stage*/D}]
# the acknowledge toggle is sampled asynchronously by pclk, so it has no hold relation to a pclk edge
set_false_path -hold -from [get_cells {*.ack_toggle*}] -to [get_pins {*.u_ack_sync.first_stage*/D}]

set held [get_cells {*.reply_rdata* *.reply_error*}]
# read data and error stay still in clk until the acknowledge toggle has passed its synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from $held -to [get_clocks pclk]
# the held reply is loaded in pclk two cycles after it settles, so no hold relation to a pclk edge exists
set_false_path -hold -from $held -to [get_clocks pclk]

# the core reset state enters the apb-side synchronizer that clears the handshake, so only its delay is bounded
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells {u_core_reset.second_stage*}] -to [get_clocks pclk]
# the core reset state is asynchronous to pclk, so it has no hold relation to a pclk edge
set_false_path -hold -from [get_cells {u_core_reset.second_stage*}] -to [get_clocks pclk]
# the apb reset state enters the core-side synchronizer that clears the handshake, so only its delay is bounded
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells {u_apb_reset.second_stage*}] -to [get_clocks clk]
# the apb reset state is asynchronous to clk, so it has no hold relation to a clk edge
set_false_path -hold -from [get_cells {u_apb_reset.second_stage*}] -to [get_clocks clk]
