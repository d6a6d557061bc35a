# ASAP7 settings shared by every level

export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(FAST_BLOCK_LIBS)

# Floorplan
export CORE_MARGIN_UM = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# The macro placer leaves a soft blockage of this width round every fixed
# macro. Keep it inside the row halo, or it closes the spine and the gaps
# beside the SRAM pins.
export MACRO_PLACE_HALO = 1 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export SCAN_KEEP_PATTERN = \.u_sync\.
export SCAN_SYNC_FIRST = first_stage

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/connect_supplies.tcl
