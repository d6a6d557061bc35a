# Final revision top: synthesis with gatesyn and layout with laypnr of the
# patched copy that the Makefile builds in build/final, on the base
# partitions' own views

FINAL_WORK := build/final/gbe_top
FINAL_NETLIST := $(FINAL_WORK)/synth/gbe_top.v
FINAL_CPUS := 6-11
final_results := $(abspath $(FINAL_WORK))/results/asap7/gbe_top/base

# Synthesis of the patched top, with the base top's script and constraints
$(FINAL_NETLIST): build/final/design.json constraints/gbe_top.func.sdc constraints/common.sdc tools/synth.tcl
	@mkdir -p $(FINAL_WORK)/synth
	@echo "synthesis of the final top, log in $(FINAL_WORK)/synth/synth.log"
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl gbe_top $(FINAL_WORK)/synth constraints/gbe_top.func.sdc \
	  $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' build/final/design.json) \
	  > $(FINAL_WORK)/synth/synth.log 2>&1 || { tail -30 $(FINAL_WORK)/synth/synth.log; exit 1; }
	@grep -h -e 'FLOW-040' -e 'SLVT share' -e '^worst slack' $(FINAL_WORK)/synth/synth.log

# One ORFS target of the final top, pinned beside the base top's CPUs, one
# stage at a time (-j1)
orfs_final = taskset -c $(FINAL_CPUS) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/gbe_top_final/config.mk WORK_HOME=$(abspath $(FINAL_WORK)) \
  FLOW_DIR=$(FLOW_DIR) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOP_THREADS) $(TOP_HOOKS) \
  SYNTH_NETLIST_FILES=$(abspath $(FINAL_NETLIST)) SDC_FILE=$(abspath constraints/gbe_top.func.sdc) \
  DONT_USE_CELLS="$(call dont_use_for,$(1))" \
  -o $(final_results)/1_2_yosys.v -o $(final_results)/1_2_yosys.sdc $(1)
final_inputs = flow/common/stage_inputs.sh $(final_results) $(FINAL_NETLIST) constraints/gbe_top.func.sdc gbe_top_final
final_report = $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/common/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1))

.PHONY: synth-final floorplan-final place-final cts-final grt-final route-final eco-final gds-final views-final
synth-final: $(FINAL_NETLIST)
floorplan-final: final-views-check $(FINAL_NETLIST)
	$(final_inputs) && $(call orfs_final,floorplan)
place-final: final-views-check $(FINAL_NETLIST)
	$(final_inputs) && $(call orfs_final,place) && $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/common/report_place.tcl RUN_LOG_NAME_STEM=3_report_place)
cts-final: final-views-check $(FINAL_NETLIST)
	$(final_inputs) && $(call orfs_final,place) && $(call orfs_final,cts)
	[ $(final_results)/4_2_shift_hold.done -nt $(final_results)/4_1_cts.odb ] || { $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold SHIFT_SDC=gbe_top.shift.sdc SHIFT_HOLD_MARGIN=15 SHIFT_REPAIR_ARGS=-hold_missed_only) && touch $(final_results)/4_2_shift_hold.done; }
	$(call final_report,4_cts)
grt-final: cts-final
	$(final_inputs) && $(call orfs_final,grt) && $(call final_report,5_1_grt)
route-final: cts-final
	$(final_inputs) && $(call orfs_final,route) && $(call final_report,5_route)
# The ECO steps repeat those of eco-gbe_top in layout.mk, whose text the
# layout restart hashes; change both alike. The final top adds a setup
# recovery after its hold ECO (flow/gbe_top_final/eco_setup.tcl): a delay
# cell that hold no longer needed stood on its worst out_ready path, which
# signed off 9.3 ps short of its setup bar with it.
final_extract = $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/common/write_def.tcl RUN_LOG_NAME_STEM=5_4_eco_def_$(1) DEF_STAGE=$(1)) && \
  $(call orfs_final,run OPENROAD_EXE=openroad RUN_SCRIPT=$(FLOW_DIR)/gbe_top/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$(1) ECO_STAGE=$(1))
eco-final: route-final
	[ $(final_results)/5_4_eco_shift.done -nt $(final_results)/5_2_route.odb ] || { \
	  cp $(final_results)/5_route.odb $(final_results)/5_route_pre_eco.odb && \
	  cp $(final_results)/5_route.sdc $(final_results)/5_route_pre_eco.sdc && \
	  $(call final_extract,5_route_pre_eco) && \
	  $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift ECO_STEP=shift ECO_STAGE=5_route_pre_eco \
	    ECO_HOLD_MARGIN=15 ECO_REPAIR_ARGS=-hold_missed_only) && \
	  $(call final_extract,5_route) && \
	  $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top_final/eco_setup.tcl RUN_LOG_NAME_STEM=5_5_eco_setup ECO_STAGE=5_route \
	    ECO_HOLD_MARGIN=15 ECO_HOLD_GUARD=5) && \
	  $(call final_extract,5_route) && \
	  $(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/gbe_top/eco_report.tcl RUN_LOG_NAME_STEM=5_4_eco_report ECO_STAGE=5_route) && \
	  touch $(final_results)/5_4_eco_shift.done && $(call final_report,5_route); }
gds-final: eco-final
	$(call orfs_final,finish)
	mkdir -p $(FINAL_WORK)/final
	cp $(final_results)/6_final.def $(FINAL_WORK)/final/gbe_top.def
	cp $(final_results)/6_final.gds $(FINAL_WORK)/final/gbe_top.gds
	@echo "gds-final: $(FINAL_WORK)/final/gbe_top.gds"

# Hand-off views of the routed final top, one corner a session
final_typical_libs = '$$(TC_NLDM_LIB_FILES) $$(PARTITION_VIEWS)/trie_bank/blocks/trie_bank_typical.lib $$(PARTITION_VIEWS)/aggregator/blocks/aggregator_typical.lib'
views-final:
	$(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_slow ABSTRACT_CORNER=slow)
	$(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_fast ABSTRACT_CORNER=fast)
	$(call orfs_final,run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=6_abstract_typical ABSTRACT_CORNER=typical TYPICAL_LIB_FILES=$(final_typical_libs))
	@echo "views-final: $(FINAL_WORK)/blocks"

# Hand-off constraints of the final top
$(foreach mode,$(HANDOFF_MODES),$(eval handoff-sdc-final-$(mode): ; \
  @echo "hand-off constraints of the final top, mode $(mode)"; $$(call orfs_final,NUM_CORES=4 run RUN_SCRIPT=$(FLOW_DIR)/common/write_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$(mode) \
    HANDOFF_MODE_SDC=gbe_top.$(mode).sdc HANDOFF_SDC=$(abspath $(FINAL_WORK)/handoff/gbe_top.$(mode).sdc)) > $(FINAL_WORK)/handoff_sdc_$(mode).log 2>&1 \
    || { tail -20 $(FINAL_WORK)/handoff_sdc_$(mode).log; exit 1; }; \
  $$(call orfs_final,NUM_CORES=4 run RUN_SCRIPT=$(FLOW_DIR)/common/read_sdc_back.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$(mode)_read \
    HANDOFF_SDC=$(abspath $(FINAL_WORK)/handoff/gbe_top.$(mode).sdc)) > $(FINAL_WORK)/handoff_sdc_$(mode)_read.log 2>&1 \
    || { tail -20 $(FINAL_WORK)/handoff_sdc_$(mode)_read.log; exit 1; }; \
  grep -h '^Read back' $(FINAL_WORK)/handoff_sdc_$(mode)_read.log; \
  ! grep -h -e 'not found' -e '^\[ERROR' $(FINAL_WORK)/handoff_sdc_$(mode)_read.log || { echo "final top, mode $(mode): objects not found on read-back"; exit 1; }))
.PHONY: handoff-sdc-final
handoff-sdc-final: $(addprefix handoff-sdc-final-,$(HANDOFF_MODES))

# Bump feed points of the final top's IR check, from its M9 straps
.PHONY: bumps-final
bumps-final:
	TOP_DB=$(final_results)/2_floorplan.odb SIGNOFF_CONFIG=signoff/gbe_top_final.toml $(LAYOUT_EXE) -exit -no_init $(FLOW_DIR)/gbe_top/bumps.tcl

# Scan shift and four-state checks of the final top, by the base rules on
# the final netlist and copy, in a simulation folder of their own
FINAL_SIM_BUILD := build/sim-final
FINAL_SCAN_NETLIST := $(abspath $(FINAL_WORK)/scan/gbe_top.v)
.PHONY: scan-check-final xcheck-final
scan-check-final:
	@mkdir -p $(FINAL_WORK)/scan
	@echo "scan-check: netlist of the final top from its routed database"
	@$(call orfs_final,NUM_CORES=$(SIM_THREADS) run RUN_SCRIPT=$(FLOW_DIR)/common/write_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist \
	  NETLIST_STAGE=6_final NETLIST_OUT=$(FINAL_SCAN_NETLIST)) > $(FINAL_WORK)/scan/netlist.log 2>&1 || { tail -20 $(FINAL_WORK)/scan/netlist.log; exit 1; }
	@$(MAKE) --no-print-directory scan-check-gbe_top SIM_BUILD=$(FINAL_SIM_BUILD) SCAN_NETLIST_gbe_top=$(FINAL_SCAN_NETLIST)
xcheck-final: build/final/design.json
	@$(MAKE) --no-print-directory xcheck SIM_BUILD=$(FINAL_SIM_BUILD) SIM_DESIGN=build/final/design.json SIM_TB=build/final/src/tb
.PHONY: reset-order-final
reset-order-final: build/final/design.json
	@$(MAKE) --no-print-directory reset-order SIM_BUILD=$(FINAL_SIM_BUILD) SIM_DESIGN=build/final/design.json SIM_TB=build/final/src/tb

# Draw the routed final top's M7 wires with the open GUI
doc/images/gbe_top_final_route.png: FORCE
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $(FINAL_WORK)/final/gbe_top.def) IMAGE=$(abspath $@) RESOLUTION=0.4 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEFS="$(abspath build/trie_bank/blocks/trie_bank.lef build/aggregator/blocks/aggregator.lef)" \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/gbe_top/draw_route.tcl
doc/images/gbe_top_final_small.png: doc/images/gbe_top_final_route.png
	convert $< -resize 640x $@

# Spare cells of the routed final top
.PHONY: spares-final
spares-final:
	$(call orfs_final,NUM_CORES=4 run RUN_SCRIPT=$(FLOW_DIR)/common/spare_report.tcl RUN_LOG_NAME_STEM=6_spares SPARE_REACH_UM=$(SPARE_REACH_gbe_top))
