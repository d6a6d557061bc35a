# Trie bank layout settings

export DESIGN_NAME = trie_bank
export DESIGN_NICKNAME = trie_bank
include $(FLOW_DIR)/common/asap7.mk
include $(FLOW_DIR)/common/route.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
export UTILIZATION_PCT = 52
export CORE_HEIGHT_UM = 56.16
export WEST_REGION_UM = 10.8
export EAST_REGION_UM = 64.8
export IO_CONSTRAINTS = $(FLOW_DIR)/trie_bank/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/trie_bank/macros.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = clk 0 7

# Placement, with 8 spare clusters on the grid besides those at the SRAM
# pins and the port registers (specification, Spare cells)
export SPARE_GRID = 8
export PLACE_DENSITY = 0.62

# Pins where release 1.0 placed them
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NICKNAME)/frozen_pins.tcl
