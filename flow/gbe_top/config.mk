# Top layout settings

export DESIGN_NAME = gbe_top
export DESIGN_NICKNAME = gbe_top
include $(FLOW_DIR)/common/asap7.mk

# Partitions as placed abstracts, one timing view a corner
BLOCK_VIEWS = $(WORK_HOME)/blocks
export ADDITIONAL_LEFS = $(BLOCK_VIEWS)/trie_bank.lef $(BLOCK_VIEWS)/aggregator.lef
export SLOW_BLOCK_LIBS = $(BLOCK_VIEWS)/trie_bank_slow.lib $(BLOCK_VIEWS)/aggregator_slow.lib
export FAST_BLOCK_LIBS = $(BLOCK_VIEWS)/trie_bank_fast.lib $(BLOCK_VIEWS)/aggregator_fast.lib
export ADDITIONAL_LIBS =

# Typical corner and sign-off modes, timed by the routed ECO only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(BLOCK_VIEWS)/trie_bank_typical.lib $(BLOCK_VIEWS)/aggregator_typical.lib
export ECO_MODES = func shift

# Floorplan from the partitions, channels and strips
export DIE_ASPECT = 1.2
export CHANNEL_UM = 10.8
export WEST_STRIP_UM = 43.2
export EAST_STRIP_UM = 21.6
export MIN_STRIP_UM = 10.8
export PASS_BAND_UM = 60
export PASS_BAND_EAST_GAP_UM = 4.32
export IO_CONSTRAINTS = $(FLOW_DIR)/gbe_top/pins.tcl
# Pins where release 1.0 placed them, before the pin placer runs
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/gbe_top/frozen_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/gbe_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/gbe_top/fences.tcl
export PDN_TCL = $(FLOW_DIR)/gbe_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan chains of the top's own flops, as chains 12 to 63 pass through the partitions
export SCAN_CHAINS = clk 0 10 csr_clk 11 11
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/gbe_top/scan_stitch.tcl
export SCAN_END_AVOID = request_toggle|front_in_reset|acknowledge_toggle|core_in_reset|held_|read_data

# Wire estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/gbe_top/wire_rc.tcl

# Placement, with 10 spare clusters on the grid besides those at the SRAM
# pins and the port registers (specification, Spare cells)
export SPARE_GRID = 10
export PLACE_DENSITY = 0.55
export PORT_TIES = 1

# Leave the netlist alone in the repair passes of timing-driven placement.
# Their buffers are sized for cells still heaped at the die centre, and about
# five a wire stay on the pass stream after the cells spread out.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/gbe_top/pre_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/gbe_top/pass_padding.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/gbe_top/pass_drivers.tcl

include $(FLOW_DIR)/gbe_top/route.mk
