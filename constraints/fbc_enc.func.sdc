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
set encoder_inputs [get_ports -filter "direction == input" {rst_n wb_credit}]
set sample_inputs [get_ports -filter "direction == input" in_*]
set encoder_outputs [get_ports -filter "direction == output" {in_credit wb_*}]

# The top launches every functional input from a register beside its end of the wire. At the fast corner
# the samples arrive at least 80.6 ps and the others 27.1 ps after the mean clock, so the encoder counts
# on 60 ps and 20 ps (doc/budgets.rst), since a zero minimum had its hold repair delay the port paths.
set_input_delay {*}$outside -max 500 $encoder_inputs
set_input_delay {*}$outside -min 20 $encoder_inputs
set_input_delay {*}$outside -max 500 $sample_inputs
set_input_delay {*}$outside -min 60 $sample_inputs
set_output_delay {*}$outside -max 500 $encoder_outputs
set_output_delay {*}$outside -min 0 $encoder_outputs

# SCAN CHAIN PORTS
# No register stands between these pins and the top's own scan pins, so the top's share is only its wire.
set test_inputs [get_ports scan_in*]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 400 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
