# Aggregator layout settings

export DESIGN_NAME = aggregator
export DESIGN_NICKNAME = aggregator
include $(FLOW_DIR)/common/asap7.mk
include $(FLOW_DIR)/common/route.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan, as tall as the bank column of the top
export UTILIZATION_PCT = 50
export CORE_HEIGHT_UM = 270.0
export SIDE_MARGIN_UM = 8.64
export IO_CONSTRAINTS = $(FLOW_DIR)/aggregator/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/aggregator/macros.tcl
export PDN_TCL = $(FLOW_DIR)/common/pdn_partition.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = clk 0 19

# Placement, with 8 spare clusters on the grid besides those at the SRAM
# pins and the port registers (specification, Spare cells)
export SPARE_GRID = 8
export PLACE_DENSITY = 0.60
export PORT_TIES = 1

# Pins where release 1.0 placed them
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/$(DESIGN_NICKNAME)/frozen_pins.tcl

# Aim setup repair near release 1.1.1's slack at SS (+185.8 ps), which later
# layouts keep within 10 ps. At its 10 ps default the repair stopped at about
# 90 ps here. Aimed at release 1.0's 150 ps, the layout with spares stopped
# at 161.7 ps at detailed routing, on an adder path whose capture flop is
# clocked 52 ps before its launch flop and carries a hold buffer.
export SETUP_SLACK_MARGIN = 180
