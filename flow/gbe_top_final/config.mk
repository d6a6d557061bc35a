# Final revision top settings

include $(FLOW_DIR)/gbe_top/config.mk

# Partitions from their own base views, neither rebuilt nor copied
PARTITION_VIEWS = $(FLOW_DIR)/../build
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/trie_bank/blocks/trie_bank.lef $(PARTITION_VIEWS)/aggregator/blocks/aggregator.lef
export SLOW_BLOCK_LIBS = $(PARTITION_VIEWS)/trie_bank/blocks/trie_bank_slow.lib $(PARTITION_VIEWS)/aggregator/blocks/aggregator_slow.lib
export FAST_BLOCK_LIBS = $(PARTITION_VIEWS)/trie_bank/blocks/trie_bank_fast.lib $(PARTITION_VIEWS)/aggregator/blocks/aggregator_fast.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/trie_bank/blocks/trie_bank.gds $(PARTITION_VIEWS)/aggregator/blocks/aggregator.gds
export GDS_ALLOW_EMPTY = fakeram.*
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/trie_bank/blocks/trie_bank_typical.lib $(PARTITION_VIEWS)/aggregator/blocks/aggregator_typical.lib

# Two more spare clusters on the grid for the key cache's logic
export SPARE_GRID = 12

# Key cache registers in the west strip
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/gbe_top_final/fences.tcl
export KEY_CACHE_UNIT = u_key_cache
export KEY_CACHE_HEIGHT_UM = 43.2

# Pins where the base top's pin placement put them
export BASE_PIN_PLACEMENT = $(PARTITION_VIEWS)/gbe_top/results/asap7/gbe_top/base/3_2_place_iop.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/gbe_top_final/base_pins.tcl
