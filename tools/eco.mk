# Metal-only ECO on a released top: synthesis with gatesyn of the changed
# RTL, then a laypnr session on the release's routed database that applies
# the change script, routes the touched nets again, and the final report,
# GDS merge and views of ORFS in the ECO's own folder.
#
#   make eco-NAME    with eco/rehearsal/NAME.patch (the RTL change) and
#                    eco/rehearsal/NAME.tcl (the change in the layout)
#
# Each ECO names the sources it patches, the released top that it starts
# from and the layout settings of that top.

ECO_NAMES := revision_base revision_final
ECO_CHANGES := eco/rehearsal
eco_dir = build/eco/$(1)
ECO_SOURCES_revision_base := .
ECO_SOURCES_revision_final := build/final/src
ECO_RELEASE_revision_base := build/gbe_top
ECO_RELEASE_revision_final := build/final/gbe_top
ECO_CONFIG_revision_base := gbe_top
ECO_CONFIG_revision_final := gbe_top_final
ECO_CPUS := 0-5
eco_release_results = $(ECO_RELEASE_$(1))/results/asap7/gbe_top/base
eco_results = $(abspath $(call eco_dir,$(1)))/work/results/asap7/gbe_top/base

# One ORFS target in the ECO's folder, on the settings of the released top
orfs_eco = taskset -c $(ECO_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(ECO_CONFIG_$(1))/config.mk WORK_HOME=$(abspath $(call eco_dir,$(1)))/work \
  FLOW_DIR=$(FLOW_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) $(TOP_HOOKS) \
  SYNTH_NETLIST_FILES=$(abspath $(call eco_dir,$(1)))/synth/gbe_top.v SDC_FILE=$(abspath constraints/gbe_top.func.sdc) \
  DONT_USE_CELLS="$(REPAIR_DONT_USE)" ECO_NAME=$(1) \
  -o $(call eco_results,$(1))/1_2_yosys.v -o $(call eco_results,$(1))/1_2_yosys.sdc $(2)

eco_typical_libs = '$$(TC_NLDM_LIB_FILES) $$(BLOCK_VIEWS)/trie_bank_typical.lib $$(BLOCK_VIEWS)/aggregator_typical.lib'

define eco_rules
.PHONY: eco-$(1) eco-src-$(1) eco-synth-$(1) eco-layout-$(1) eco-views-$(1) eco-xor-$(1)
eco-$(1): eco-layout-$(1)
	$(MAKE) --no-print-directory eco-xor-$(1) eco-views-$(1)
	@echo "eco-$(1): $(call eco_dir,$(1))/final"

# The released sources with the ECO's RTL change, and their design file
eco-src-$(1): $(ECO_CHANGES)/$(1).patch
	rm -rf $(call eco_dir,$(1))/src
	mkdir -p $(call eco_dir,$(1))/src
	cd $(ECO_SOURCES_$(1)) && cp -r rtl tb model designs design.json $(abspath $(call eco_dir,$(1)))/src/
	patch -s -d $(call eco_dir,$(1))/src -p1 --forward < $(ECO_CHANGES)/$(1).patch
	python3 scripts/final_design.py $(call eco_dir,$(1))/src/design.json $(call eco_dir,$(1))/design.json

# Synthesis of the changed RTL with the level's own script; sign-off's
# files.synth is this netlist
eco-synth-$(1): eco-src-$(1)
	mkdir -p $(call eco_dir,$(1))/synth
	SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl gbe_top $(call eco_dir,$(1))/synth constraints/gbe_top.func.sdc \
	  $$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call eco_dir,$(1))/design.json) \
	  > $(call eco_dir,$(1))/synth/synth.log 2>&1 || { tail -30 $(call eco_dir,$(1))/synth/synth.log; exit 1; }
	grep -h -e 'SLVT share' -e '^worst slack' $(call eco_dir,$(1))/synth/synth.log

# The released layout as the start, kept beside the ECO for the frozen check
# and the layer comparison
eco-layout-$(1): eco-synth-$(1)
	mkdir -p $(call eco_dir,$(1))/base $(call eco_dir,$(1))/final $(call eco_results,$(1))
	cp $(ECO_RELEASE_$(1))/final/gbe_top.def $(ECO_RELEASE_$(1))/final/gbe_top.gds $(call eco_dir,$(1))/base/
	cp $(call eco_release_results,$(1))/6_final.odb $(call eco_results,$(1))/eco_start.odb
	cp $(call eco_release_results,$(1))/6_final.sdc $(call eco_results,$(1))/eco_start.sdc
	cp $(call eco_release_results,$(1))/*.sdc $(call eco_results,$(1))/
	rm -f $(call eco_results,$(1))/6_final.* $(call eco_results,$(1))/6_1_fill.*
	mkdir -p $(call eco_dir,$(1))/work/blocks
	cp build/gbe_top/blocks/trie_bank* build/gbe_top/blocks/aggregator* $(call eco_dir,$(1))/work/blocks/
	$$(call orfs_eco,$(1),run RUN_SCRIPT=$(FLOW_DIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_CHANGE_TCL=$(abspath $(ECO_CHANGES)/$(1).tcl))
	$$(call orfs_eco,$(1),do-6_report)
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$$(call orfs_eco,$(1),do-gds)
	cp $(call eco_results,$(1))/6_final.def $(call eco_dir,$(1))/final/gbe_top.def
	cp $(call eco_results,$(1))/6_final.gds $(call eco_dir,$(1))/final/gbe_top.gds

# Hand-off views of the changed top, one corner a session, once its layout
# is written
eco-views-$(1):
	$$(call orfs_eco,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow ABSTRACT_CORNER=slow)
	$$(call orfs_eco,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast ABSTRACT_CORNER=fast)
	$$(call orfs_eco,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical ABSTRACT_CORNER=typical TYPICAL_LIB_FILES=$$(eco_typical_libs))

# Layers that differ from the release's GDS: only metal and via layers may
eco-xor-$(1):
	$(PYTHON_EXE) scripts/gds_xor.py --report $(call eco_dir,$(1))/final/layers.rpt $(call eco_dir,$(1))/base/gbe_top.gds $(call eco_dir,$(1))/final/gbe_top.gds
endef
$(foreach name,$(ECO_NAMES),$(eval $(call eco_rules,$(name))))
