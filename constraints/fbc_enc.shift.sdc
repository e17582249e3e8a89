# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
set test_inputs [get_ports -filter "direction == input" {scan_en scan_in*}]
set encoder_inputs [get_ports -filter "direction == input" {rst_n wb_credit}]
set sample_inputs [get_ports -filter "direction == input" in_*]
set encoder_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# The functional inputs keep their minimum, since the same registers in the top launch them in shift.
set_input_delay {*}$outside -max 5000 $encoder_inputs
set_input_delay {*}$outside -min 20 $encoder_inputs
set_input_delay {*}$outside -max 5000 $sample_inputs
set_input_delay {*}$outside -min 60 $sample_inputs
set_output_delay {*}$outside -max 5000 $encoder_outputs
set_output_delay {*}$outside -min 0 $encoder_outputs
