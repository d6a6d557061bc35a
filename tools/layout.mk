# Layout rules for ORFS on laypnr

LAYOUT_LEVELS := trie_bank aggregator gbe_top
PARTITIONS := trie_bank aggregator
FLOW_DIR := $(abspath flow)
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_THREADS := 8
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# From the clock tree on, the hold buffers HB1xp67 to HB4xp67 are in use too:
# one of them does the work of a chain of BUFx2 cells on a hold path
REPAIR_DONT_USE := *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HA*xp*_ASAP7* SDF* ICG* DFFHQx4*
dont_use_for = $(if $(filter floorplan place 3_3_place_gp,$(1)),$(LAYOUT_DONT_USE),$(REPAIR_DONT_USE))

results_of = $(abspath build/$(1))/results/asap7/$(1)/base
netlist_of = build/$(1)/synth/$(1).v
sdc_of = constraints/$(1).func.sdc

# Run one ORFS target for a level, with the netlist and SDC as its first results,
# one stage at a time (-j1), since the stages of a level share its database
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(abspath build/$(1)) \
  FLOW_DIR=$(FLOW_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(call netlist_of,$(1))) SDC_FILE=$(abspath $(call sdc_of,$(1))) \
  DONT_USE_CELLS="$(call dont_use_for,$(2))" \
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

# Partitions from placement to the clock tree, routing, GDS and hand-off views.
# Each first brings its placement up to date on its own, since ORFS would
# otherwise place again inside a later target, with the cells of repair.
# Both can run side by side, 4 threads each, pinned so that runs repeat.
ROUTE_THREADS := 4
TREE_LIMITS := -max_skew 25 -max_slew 45
# Hold repair pads only the ends that miss its margin, after the tree and after global routing
PARTITION_HOOKS := PRE_CTS_TCL=$(abspath tools/hooks/hold_missed_only.tcl) PRE_GLOBAL_ROUTE_TCL=$(abspath tools/hooks/hold_missed_only.tcl)
orfs_route = $(call orfs,$(1),NUM_CORES=$(ROUTE_THREADS) TREE_LIMITS="$(TREE_LIMITS)" $(PARTITION_HOOKS) $(2))
stage_report = $(call orfs_route,$(1),run RUN_SCRIPT=$(FLOW_DIR)/common/report_stage.tcl RUN_LOG_NAME_STEM=$(2)_report REPORT_STAGE=$(2))
final_of = build/$(1)/final
$(foreach level,$(PARTITIONS),$(eval cts-$(level): ; $$(call stage_inputs,$(level)) && $$(call orfs,$(level),place) && $$(call orfs_route,$(level),cts) && $$(call stage_report,$(level),4_cts)))
$(foreach level,$(PARTITIONS),$(eval grt-$(level): ; $$(call stage_inputs,$(level)) && $$(call orfs,$(level),place) && $$(call orfs_route,$(level),grt) && $$(call stage_report,$(level),5_1_grt)))
$(foreach level,$(PARTITIONS),$(eval route-$(level): ; $$(call stage_inputs,$(level)) && $$(call orfs,$(level),place) && $$(call orfs_route,$(level),route) && $$(call stage_report,$(level),5_route)))
# A partition's GDS is copied on only when it changed in more than the date
# stamps that each merge writes, so that the top does not restart for them
$(foreach level,$(PARTITIONS),$(eval gds-$(level): route-$(level) ; $$(call orfs_route,$(level),finish) && mkdir -p $(call final_of,$(level)) \
  && cp $(call results_of,$(level))/6_final.def $(call final_of,$(level))/$(level).def \
  && python3 scripts/gds_copy.py $(call results_of,$(level))/6_final.gds $(call final_of,$(level))/$(level).gds && echo "gds-$(level): $(call final_of,$(level))/$(level).gds"))
typical_libs = '$$$$(TC_NLDM_LIB_FILES) $$$$(ADDITIONAL_LIBS)'
$(foreach level,$(PARTITIONS),$(eval typical-view-$(level): ; $$(call orfs_route,$(level),run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical ABSTRACT_CORNER=typical TYPICAL_LIB_FILES=$(typical_libs))))
$(foreach level,$(PARTITIONS),$(eval views-$(level): gds-$(level) abstract-$(level) ; $$(MAKE) --no-print-directory typical-view-$(level) && python3 scripts/gds_copy.py $(call final_of,$(level))/$(level).gds build/$(level)/blocks/$(level).gds && echo "views-$(level): build/$(level)/blocks"))

# Hold ends under the repair margin on the tree before repair, by cause
hold_causes = run RUN_SCRIPT=$(FLOW_DIR)/common/hold_causes.tcl RUN_LOG_NAME_STEM=4_hold_causes
$(foreach level,$(PARTITIONS),$(eval hold-causes-$(level): ; $$(call orfs_route,$(level),$(hold_causes))))
hold-causes-gbe_top:
	$(call orfs_top,$(hold_causes))
$(foreach level,$(PARTITIONS),$(eval hold-causes-grt-$(level): ; $$(call orfs_route,$(level),$(hold_causes) HOLD_CAUSES_STAGE=grt)))
hold-causes-grt-gbe_top:
	$(call orfs_top,$(hold_causes) HOLD_CAUSES_STAGE=grt)

# Feed points of the partitions' IR runs, read from the top's grid
feed_dir := build/gbe_top/feed_points
feed-points:
	TOP_DB=$(call results_of,gbe_top)/2_floorplan.odb FEED_DIR=$(abspath $(feed_dir)) $(LAYOUT_EXE) -exit -no_init $(FLOW_DIR)/common/feed_points.tcl
	$(foreach level,$(PARTITIONS),python3 scripts/power_sources.py $(feed_dir)/$(level).tsv signoff/$(level).toml &&) true

# The top from placement to the clock tree, routing and GDS, on 6 pinned threads
TOP_THREADS := 6
TOP_CPUS := 0-5
TOP_HOOKS := PRE_CTS_TCL=$(abspath tools/hooks/noise_cures_off.tcl) PRE_GLOBAL_ROUTE_TCL=$(abspath tools/hooks/long_nets_high.tcl)
orfs_top = taskset -c $(TOP_CPUS) $(call orfs,gbe_top,NUM_CORES=$(TOP_THREADS) $(TOP_HOOKS) $(1))
top_report = $(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/common/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1))
.PHONY: cts-gbe_top grt-gbe_top route-gbe_top gds-gbe_top bumps-gbe_top eco-gbe_top
top_results := $(call results_of,gbe_top)
cts-gbe_top:
	$(call stage_inputs,gbe_top) && $(call orfs,gbe_top,place) && $(call orfs_top,cts)
	[ $(top_results)/4_2_shift_hold.done -nt $(top_results)/4_1_cts.odb ] || { $(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold SHIFT_SDC=gbe_top.shift.sdc SHIFT_HOLD_MARGIN=15 SHIFT_REPAIR_ARGS=-hold_missed_only) && touch $(top_results)/4_2_shift_hold.done; }
	$(call top_report,4_cts)
grt-gbe_top: cts-gbe_top
	$(call stage_inputs,gbe_top) && $(call orfs_top,grt) && $(call top_report,5_1_grt)
route-gbe_top: cts-gbe_top
	$(call stage_inputs,gbe_top) && $(call orfs_top,route) && $(call top_report,5_route)
gds-gbe_top: eco-gbe_top
	$(call orfs_top,finish)
	mkdir -p build/gbe_top/final
	cp $(call results_of,gbe_top)/6_final.def $(call results_of,gbe_top)/6_final.gds build/gbe_top/final/
	mv build/gbe_top/final/6_final.def build/gbe_top/final/gbe_top.def
	mv build/gbe_top/final/6_final.gds build/gbe_top/final/gbe_top.gds
	@echo "gds-gbe_top: build/gbe_top/final/gbe_top.gds"

# Hand-off views of the routed top, one corner a session
top_typical_libs = '$$(TC_NLDM_LIB_FILES) $$(BLOCK_VIEWS)/trie_bank_typical.lib $$(BLOCK_VIEWS)/aggregator_typical.lib'
.PHONY: views-gbe_top
views-gbe_top:
	$(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow ABSTRACT_CORNER=slow)
	$(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast ABSTRACT_CORNER=fast)
	$(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical ABSTRACT_CORNER=typical TYPICAL_LIB_FILES=$(top_typical_libs))
	@echo "views-gbe_top: build/gbe_top/blocks"

# Bump feed points of the top's IR check, from its M9 straps
bumps-gbe_top:
	TOP_DB=$(call results_of,gbe_top)/2_floorplan.odb SIGNOFF_CONFIG=signoff/gbe_top.toml $(LAYOUT_EXE) -exit -no_init $(FLOW_DIR)/gbe_top/bumps.tcl

# Hold ECO on the routed top, once for each new route, keeping the router's
# own database as 5_route_pre_eco.odb. The databases before and after the
# repair are timed on wires that openroad extracts from their DEF, as at
# sign-off, and -hold_missed_only keeps laypnr from padding ends that already
# meet the margin (see README.rst).
eco_extract = $(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=5_4_eco_def_$(1) DEF_STAGE=$(1)) && \
  $(call orfs_top,run OPENROAD_EXE=openroad RUN_SCRIPT=$(FLOW_DIR)/gbe_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$(1) ECO_STAGE=$(1))
eco-gbe_top: route-gbe_top
	[ $(top_results)/5_4_eco_shift.done -nt $(top_results)/5_2_route.odb ] || { \
	  cp $(top_results)/5_route.odb $(top_results)/5_route_pre_eco.odb && \
	  cp $(top_results)/5_route.sdc $(top_results)/5_route_pre_eco.sdc && \
	  $(call eco_extract,5_route_pre_eco) && \
	  $(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift ECO_STEP=shift ECO_STAGE=5_route_pre_eco \
	    ECO_HOLD_MARGIN=15 ECO_REPAIR_ARGS=-hold_missed_only) && \
	  $(call eco_extract,5_route) && \
	  $(call orfs_top,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report ECO_STAGE=5_route) && \
	  touch $(top_results)/5_4_eco_shift.done && $(call top_report,5_route); }

# Draw the routed top's M7 wires with the open GUI
doc/images/gbe_top_route.png: FORCE
	QT_QPA_PLATFORM=offscreen DEF=$(abspath build/gbe_top/final/gbe_top.def) IMAGE=$(abspath $@) RESOLUTION=0.4 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEFS="$(wildcard build/gbe_top/blocks/*.lef)" \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/gbe_top/draw_route.tcl

# Spare cells of each routed level: clusters, share and reach (spares.rpt),
# the reach held to the specification's aim (section Spare cells), in um
SPARE_REACH_trie_bank := 40
SPARE_REACH_aggregator := 60
SPARE_REACH_gbe_top := 120
$(foreach level,$(LAYOUT_LEVELS),$(eval spares-$(level): ; $$(call orfs,$(level),NUM_CORES=4 run RUN_SCRIPT=$(FLOW_DIR)/common/spare_report.tcl RUN_LOG_NAME_STEM=6_spares SPARE_REACH_UM=$(SPARE_REACH_$(level)))))
.PHONY: spares $(addprefix spares-,$(LAYOUT_LEVELS))
spares: $(addprefix spares-,$(LAYOUT_LEVELS))
