# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# FUNCTIONAL MODE
# The tester holds scan_en low in functional operation. Its own timing, and that of the chains, is
# checked in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# LOADS, DRIVERS, DERATES
set_load 5 [all_outputs]
source constraints/drivers.sdc
source constraints/derate.sdc

# The register files have a typical view only. The derate below scales their clock-to-output by 10% in
# place of 5%, while their setup and hold checks keep the view's figures, so slack at their pins is an
# estimate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# PARTITION PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set slice_inputs [get_ports -filter "direction == input" {rst_n desc_* rd_* ret_credit}]
set slice_outputs [get_ports -filter "direction == output" {free_valid ret_*}]
set_input_delay {*}$outside -max 500 $slice_inputs
set_output_delay {*}$outside -max 500 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# MINIMUM INPUT DELAYS
# The top launches every functional input from a register beside its end of the wire. Each group counts
# on about three quarters of its earliest arrival at the fast corner over the four placements
# (doc/budgets.rst), since a zero minimum had its hold repair delay the port paths that setup needs.
set_input_delay {*}$outside -min 15 [get_ports rd_data*]
set_input_delay {*}$outside -min 20 [get_ports {rd_valid rd_err rst_n ret_credit}]
set_input_delay {*}$outside -min 30 [get_ports rd_addr*]
set_input_delay {*}$outside -min 40 [get_ports desc_*]

# SCAN CHAIN PORTS
# No register stands between these pins and the top's own scan pins, so the top's share is only its wire.
set test_inputs [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
