# CLOCK TREE
# The skew limit is the partition's share of the spread at its registers, less a reserve for routing.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 50 -repair_clock_nets
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/upper_layers.tcl
