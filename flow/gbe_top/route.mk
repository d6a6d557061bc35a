# Top settings from the clock tree to the GDS

# Clock tree over the top's own flops and the partitions' clock pins. The
# tree builder balances each partition pin against the insertion delay of its
# timing view, so the views must be the final ones before the last build.
export POST_CTS_TCL = $(FLOW_DIR)/gbe_top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R} -root_buf BUFx12_ASAP7_75t_R -max_skew 25 -max_slew 35
export CONSTRAINTS_SDC = $(RESULTS_DIR)/1_2_yosys.sdc

# Repair, in ps. Setup repair aims near release 1.1.1's slack at SS
# (+161.6 ps), which later layouts keep within 10 ps. At 10 ps it had stopped
# at +52 ps at sign-off, with delay cells for hold on the out_ready paths.
# Aimed at release 1.0's 80 ps, the layout with spares stopped at +134.9 ps
# at sign-off, on out_ready into u_output behind two hold delay cells.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 160

# Routing, with no antenna repair because the kit has no antenna rules
export FASTROUTE_TCL = $(FLOW_DIR)/gbe_top/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Give M8 and M9 a resistance, which the platform leaves out
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/gbe_top/final_pre.tcl

# Merge the partitions' GDS once they exist. The fakerams have none and stay
# black boxes inside them, and so does a partition whose GDS has not landed.
PARTITION_GDS = $(wildcard $(BLOCK_VIEWS)/trie_bank.gds $(BLOCK_VIEWS)/aggregator.gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(filter %/trie_bank.gds,$(PARTITION_GDS)),,|trie_bank)$(if $(filter %/aggregator.gds,$(PARTITION_GDS)),,|aggregator)
