# Layout rules for ORFS on laypnr

LAYOUT_LEVELS := trie_bank aggregator gbe_top
PARTITIONS := trie_bank aggregator
FLOW_DIR := $(abspath flow)
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_THREADS := 8
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

results_of = $(abspath build/$(1))/results/asap7/$(1)/base
netlist_of = build/$(1)/synth/$(1).v
sdc_of = constraints/$(1).func.sdc

# Run one ORFS target for a level, with the netlist and SDC as its first results
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(abspath build/$(1)) \
  FLOW_DIR=$(FLOW_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(call netlist_of,$(1))) SDC_FILE=$(abspath $(call sdc_of,$(1))) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(call results_of,$(1))/1_2_yosys.v -o $(call results_of,$(1))/1_2_yosys.sdc $(2)

# Restart a level from the first stage whose inputs changed in content
stage_inputs = flow/common/stage_inputs.sh $(call results_of,$(1)) $(call netlist_of,$(1)) $(call sdc_of,$(1)) $(1)

# Stages, reports and checks of each level
$(foreach level,$(LAYOUT_LEVELS),$(eval floorplan-$(level): ; $$(call stage_inputs,$(level)) && $$(call orfs,$(level),floorplan)))
$(foreach level,$(LAYOUT_LEVELS),$(eval gp-$(level): ; $$(call stage_inputs,$(level)) && $$(call orfs,$(level),3_3_place_gp)))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): ; $$(call stage_inputs,$(level)) && $$(call orfs,$(level),place) && $$(MAKE) --no-print-directory report-$(level)))
$(foreach level,$(LAYOUT_LEVELS),$(eval report-$(level): ; $$(call orfs,$(level),run RUN_SCRIPT=$(FLOW_DIR)/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_place)))
check_stage = $(call orfs,$(1),run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_$(2) CHECK_STAGE=$(2))
$(foreach level,$(LAYOUT_LEVELS),$(eval check-$(level): ; $$(call check_stage,$(level),2_floorplan) && $$(call check_stage,$(level),3_place)))
$(foreach level,$(LAYOUT_LEVELS),$(eval gp-check-$(level): ; $$(call check_stage,$(level),2_floorplan) && $$(call check_stage,$(level),3_3_place_gp)))
$(foreach level,$(LAYOUT_LEVELS),$(eval image-$(level): doc/images/$(level)_place.png))
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): ; $$(call orfs,$(level),run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_slow ABSTRACT_CORNER=slow) && $$(call orfs,$(level),run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=3_abstract_fast ABSTRACT_CORNER=fast)))

$(foreach level,$(LAYOUT_LEVELS),$(eval gp-def-$(level): ; $$(call orfs,$(level),run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=3_3_write_def DEF_STAGE=3_3_place_gp)))
$(foreach level,$(LAYOUT_LEVELS),$(eval gp-netlist-$(level): ; $$(call orfs,$(level),run RUN_SCRIPT=$(FLOW_DIR)/common/write_netlist.tcl RUN_LOG_NAME_STEM=3_write_netlist NETLIST_STAGE=3_3_place_gp NETLIST_OUT=$(abspath build/$(level)/gp/$(level).v))))

# The top reads the partitions' placed abstracts
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): place-$(level)))
floorplan-gbe_top gp-gbe_top place-gbe_top: abstract-trie_bank abstract-aggregator

# Microns a pixel, so that a picture is at most about 2,800 pixels on a side
IMAGE_RESOLUTION_trie_bank := 0.1
IMAGE_RESOLUTION_aggregator := 0.1
IMAGE_RESOLUTION_gbe_top := 0.2

# Draw the placed DEF with the open GUI, which cannot read the placer's database
doc/images/%_place.png: FORCE
	$(call orfs,$*,run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=3_write_def)
	QT_QPA_PLATFORM=offscreen DEF=$(call results_of,$*)/3_place.def IMAGE=$(abspath $@) RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEFS="$(wildcard build/gbe_top/blocks/*.lef)" \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/common/draw_place.tcl

# CI: trie bank through global placement, its checks and its netlist
.PHONY: ci-place
ci-place:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory gp-trie_bank gp-check-trie_bank gp-netlist-trie_bank gp-def-trie_bank; status=$$?; \
	echo "ci-place: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

.PHONY: FORCE
FORCE:
