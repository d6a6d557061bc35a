# Partition settings from the clock tree to the GDS

# Wire values
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/partition_rc.tcl

# Clock tree, with the SRAM clock pins balanced by the tree builder among the registers
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The skew and slew bounds of the tree are options of the router's own, and
# come from the make rules as TREE_LIMITS.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R $(TREE_LIMITS)
export CONSTRAINTS_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Repair, in ps
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# Routing, with no antenna repair because the kit has no antenna rules
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
