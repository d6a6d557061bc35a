# Hand-off constraints of each routed level and mode, written by laypnr from
# the level's final database and read back once in a session of their own

HANDOFF_MODES := func shift
handoff_sdc = $(abspath build/$(1)/handoff/$(1).$(2).sdc)
define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(2)
handoff-sdc-$(1)-$(2):
	@echo "hand-off constraints of $(1), mode $(2)"
	@$$(call orfs,$(1),NUM_CORES=4 run RUN_SCRIPT=$(FLOW_DIR)/common/write_sdc.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$(2) \
	  HANDOFF_MODE_SDC=$(1).$(2).sdc HANDOFF_SDC=$(call handoff_sdc,$(1),$(2))) > build/$(1)/handoff_sdc_$(2).log 2>&1 \
	  || { tail -20 build/$(1)/handoff_sdc_$(2).log; exit 1; }
	@$$(call orfs,$(1),NUM_CORES=4 run RUN_SCRIPT=$(FLOW_DIR)/common/read_sdc_back.tcl RUN_LOG_NAME_STEM=6_handoff_sdc_$(2)_read \
	  HANDOFF_SDC=$(call handoff_sdc,$(1),$(2))) > build/$(1)/handoff_sdc_$(2)_read.log 2>&1 \
	  || { tail -20 build/$(1)/handoff_sdc_$(2)_read.log; exit 1; }
	@grep -h '^Read back' build/$(1)/handoff_sdc_$(2)_read.log
	@! grep -h -e 'not found' -e '^\[ERROR' build/$(1)/handoff_sdc_$(2)_read.log || { echo "hand-off constraints of $(1), mode $(2): objects not found on read-back"; exit 1; }
endef
$(foreach level,$(LAYOUT_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

.PHONY: handoff-sdc
handoff-sdc: $(foreach level,$(LAYOUT_LEVELS),$(addprefix handoff-sdc-$(level)-,$(HANDOFF_MODES)))
