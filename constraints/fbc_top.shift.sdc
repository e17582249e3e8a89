# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# LOADS, DRIVERS, DERATES
set_load 5 [all_outputs]
source constraints/drivers.sdc
source constraints/derate.sdc

# The cache SRAMs and the sensor have a typical view only (the sensor's figures are the same at every
# corner). The derate below scales their clock-to-output by 10% in place of 5%, while their setup and
# hold checks keep the view's figures, so slack at the SRAMs' pins is an estimate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fbc_tsense}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fbc_tsense}]

# PORT GROUPS
source constraints/fbc_top.ports.sdc
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# TESTER
set clk_inputs [concat $mc_inputs $rec_inputs $axi_inputs $scan_inputs [get_ports {rst_n scan_en}]]
set clk_outputs [concat $mc_outputs $rec_outputs $axi_outputs $scan_outputs]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_input_delay {*}$ring_outside -max 3000 [concat $ring_inputs $ring_scan_input]
set_input_delay {*}$ring_outside -min 0 [concat $ring_inputs $ring_scan_input]

# The enable reaches both domains, so it is timed against both clocks.
set_input_delay {*}$ring_outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$ring_outside -max 3000 [concat $ring_outputs $ring_scan_output]
set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $ring_scan_output]

# RESETS
# Asserted asynchronously and released through synchronizers, as in functional operation, so the assertion
# is bounded by one shift period and removal and hold are not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# Both clocks come from the tester but stay asynchronous, and no chain crosses between them. The functional
# crossings keep their synchronizer bound, at one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake back into the ring domain gets the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
