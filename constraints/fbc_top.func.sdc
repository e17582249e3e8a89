# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# FUNCTIONAL MODE
# The tester holds scan_en low in functional operation. Its own timing, and that of the chains, is
# checked in the shift mode.
set_case_analysis 0 [get_ports scan_en]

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

# MOTION COMPENSATION AND RECONSTRUCTED SAMPLES
set_input_delay {*}$outside -max 330 [concat $mc_inputs $rec_inputs]
set_input_delay {*}$outside -min 0 [concat $mc_inputs $rec_inputs]
set_output_delay {*}$outside -max 330 [concat $mc_outputs $rec_outputs]
set_output_delay {*}$outside -min 0 [concat $mc_outputs $rec_outputs]

# AXI
set_input_delay {*}$outside -max 420 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 420 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# RING
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# rst_n and ring_rst_n are asserted asynchronously and released through two-flop synchronizers, so only the
# assertion is timed. It must reach every synchronizer, and every valid and ready output that it forces low,
# within one period of its clock. Release is synchronized, so removal and hold are not checked. The timer
# stops at the synchronizers' reset pins and does not follow the asynchronous clear on to the outputs. The
# wire from each edge's synchronizer to its valid and ready pins is timed by the clocked path from the same
# flip-flop, with the output budget of its edge.
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# SCAN CHAIN PORTS
# The tester holds these still in functional operation, and the top wires them straight to partition
# pins or to chain ends up to 300 um from the west edge. They take only 20 ps of the period outside,
# since every port must leave some share outside, and the wire across the top keeps the rest, as
# doc/budgets.rst derives.
set_input_delay {*}$outside -max 20 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 20 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$ring_outside -max 20 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 20 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Configuration and sensor data cross through two-flop synchronizers and a
# handshake that holds the data still, so each crossing is bounded to one clk period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The handshake back into the ring domain gets the same bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
