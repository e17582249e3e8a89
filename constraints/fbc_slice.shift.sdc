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
set slice_inputs [get_ports -filter "direction == input" {rst_n desc_* rd_* ret_credit}]
set slice_outputs [all_outputs]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max 5000 $slice_inputs
set_output_delay {*}$outside -max 5000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# The functional inputs keep their minimum, since the same registers in the top launch them in shift.
set_input_delay {*}$outside -min 15 [get_ports rd_data*]
set_input_delay {*}$outside -min 20 [get_ports {rd_valid rd_err rst_n ret_credit}]
set_input_delay {*}$outside -min 30 [get_ports rd_addr*]
set_input_delay {*}$outside -min 40 [get_ports desc_*]
