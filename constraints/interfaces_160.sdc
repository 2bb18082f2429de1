# sample stream, north edge
set inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 2.9 $inputs
set_input_delay {*}$core_clock -min 0.0 $inputs
set_output_delay {*}$core_clock -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# phase output, south edge
set outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 3.3 $outputs
set_output_delay {*}$core_clock -min 0.0 $outputs
set_input_delay {*}$core_clock -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]

# raw frame bus, west to east
set_input_delay {*}$core_clock -max 3.6 [get_ports {raw_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {raw_in[*]}]
set_output_delay {*}$core_clock -max 3.6 [get_ports {raw_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {raw_out[*]}]

# apb, south edge, on pclk
set inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_clock -max 8.0 $inputs
set_input_delay {*}$apb_clock -min 0.0 $inputs
set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_clock -max 8.0 $outputs
set_output_delay {*}$apb_clock -min 0.0 $outputs

# resets
# rst_n and presetn are asynchronous to both clocks. Their assertion is bounded to one core period, and their
# release is timed inside the design by the reset synchronizers (in test mode the tester holds them still while
# the clocks run).
set_max_delay -ignore_clock_latency 6.25 -from [get_ports {rst_n presetn}]
# the resets are asynchronous inputs, so their removal at the synchronizers has no hold relation to a clock edge
set_false_path -hold -from [get_ports {rst_n presetn}]
