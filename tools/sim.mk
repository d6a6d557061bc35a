# Simulation rules

FLOW_HOME ?= /opt/orfs/flow
SIM_THREADS := 3
SIM_SEED ?= 1
SIM_BUILD := build/sim

# Report the verdict of a run from its status file and its log
# $(1) check name, $(2) status file, $(3) log, $(4) pass line in the log
sim_verdict = status=$$(cat $(2) 2>/dev/null || echo 127); \
  grep -q '$(4)' $(3) || status=1; \
  echo "$(1): $$(( $$(date +%s) - start )) s"; \
  if [ $$status -eq 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL (exit $$status)"; fi; \
  exit $$status

# Four-state run of the top RTL, whose folder a mutant can replace
SIM_RTL ?= rtl
SIM_DESIGN ?= design.json
SIM_TB ?= tb
xcheck_sources = $(patsubst rtl/%,$(SIM_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))) \
  $(addprefix $(SIM_TB)/,models/ICGx1_ASAP7_75t_R.sv xcheck_models/fakeram_256x64.sv xcheck_models/fakeram_256x128.sv xcheck_tb.sv)

# The kit's models of the cells that the RTL instantiates beside the clock
# gate: the revision field's tie cells and the reset synchronizers' bypass
XCHECK_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v)

.PHONY: xcheck
xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	@echo "xcheck: gbe_top from an unknown start, RTL from $(SIM_RTL)/, log in $(SIM_BUILD)/xcheck/run.log"
	@start=$$(date +%s); \
	{ poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) --top xcheck_tb $(xcheck_sources) -v $(XCHECK_CELL_MODELS); \
	  echo $$? > $(SIM_BUILD)/xcheck/status; } 2>&1 | tee $(SIM_BUILD)/xcheck/run.log | grep --line-buffered -v 'warning'; \
	$(call sim_verdict,xcheck,$(SIM_BUILD)/xcheck/status,$(SIM_BUILD)/xcheck/run.log,^xcheck PASS)

# Scan shift of each routed level, the top with its partitions' netlists.
# The chains are ordered again after the clock tree, so the placed netlist
# no longer holds them.
SCAN_LEVELS := trie_bank aggregator gbe_top
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_FLAVOURS := $(SIM_BUILD)/scan/cell_flavours.v
routed_db = build/$(1)/results/asap7/$(1)/base/6_final.odb
scan_dir = $(SIM_BUILD)/scan/$(1)
$(foreach level,$(SCAN_LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(SIM_BUILD)/scan/$(level)/$(level).v))
scan_blocks_trie_bank :=
scan_blocks_aggregator :=
scan_blocks_gbe_top := trie_bank aggregator

# Trace again on every run, since the netlist can be swapped on the command line
.PHONY: sim-always
sim-always:

$(CELL_FLAVOURS): $(CELL_MODELS) scripts/cell_flavours.py
	@mkdir -p $(dir $@)
	@python3 scripts/cell_flavours.py --output $@ $(CELL_MODELS)

define scan_level
$(SIM_BUILD)/scan/$(1)/$(1).v: $(call routed_db,$(1)) $(FLOW_DIR)/common/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	@echo "scan-check: netlist of $(1) from $$<"
	@$$(call orfs,$(1),run NUM_CORES=$(SIM_THREADS) RUN_SCRIPT=$$(FLOW_DIR)/common/write_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist NETLIST_STAGE=6_final NETLIST_OUT=$$(abspath $$@)) > $$(dir $$@)/netlist.log 2>&1 \
	  || { tail -20 $$(dir $$@)/netlist.log; exit 1; }

$(SIM_BUILD)/scan/$(1)/chains.json: SHELL := /bin/bash
$(SIM_BUILD)/scan/$(1)/chains.json: $$(SCAN_NETLIST_$(1)) $(foreach block,$(scan_blocks_$(1)),$(SIM_BUILD)/scan/$(block)/chains.json) scripts/scan_chains.py sim-always
	@mkdir -p $$(dir $$@)
	@python3 scripts/scan_chains.py --top $(1) $(foreach block,$(scan_blocks_$(1)),--block $(SIM_BUILD)/scan/$(block)/chains.json) \
	  --report $$@ --tables $(call scan_dir,$(1))/scan_chains.svh --wrapper $(call scan_dir,$(1))/scan_dut.sv $$(SCAN_NETLIST_$(1)) \
	  | tee $(call scan_dir,$(1))/trace.log; echo $$$${PIPESTATUS[0]} > $(call scan_dir,$(1))/trace.status

.PHONY: scan-check-$(1)
scan-check-$(1): SHELL := /bin/bash
scan-check-$(1): $(SIM_BUILD)/scan/$(1)/chains.json $(CELL_FLAVOURS)
	@echo "scan-check: shift of every $(1) chain, log in $(call scan_dir,$(1))/run.log"
	@start=$$$$(date +%s); \
	{ poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) --top scan_shift_tb \
	    -I $(call scan_dir,$(1)) tb/scan_shift_tb.sv $(call scan_dir,$(1))/scan_dut.sv \
	    $$(SCAN_NETLIST_$(1)) $(foreach block,$(scan_blocks_$(1)),$$(SCAN_NETLIST_$(block))) \
	    tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv -v $(CELL_FLAVOURS) $(addprefix -v ,$(CELL_MODELS)); \
	  echo $$$$? > $(call scan_dir,$(1))/status; } 2>&1 | tee $(call scan_dir,$(1))/run.log | grep --line-buffered -v 'warning'; \
	[ "$$$$(cat $(call scan_dir,$(1))/trace.status)" = 0 ] || { echo "scan-check: the trace of $(1) found a broken or overlong chain"; echo 1 > $(call scan_dir,$(1))/status; }; \
	$$(call sim_verdict,scan-check-$(1),$(call scan_dir,$(1))/status,$(call scan_dir,$(1))/run.log,^scan shift PASS)
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

.PHONY: scan-check
scan-check: $(addprefix scan-check-,$(SCAN_LEVELS))

# Reset flag order at the register port, on the RTL with the flag's crossing
# delayed past its bound, and once more with the acknowledge toggle cleared a
# cycle after the flag, where it must fail
reset_order_sources = $(patsubst rtl/%,$(SIM_RTL)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN))) \
  $(addprefix $(SIM_TB)/,models/ICGx1_ASAP7_75t_R.sv xcheck_models/fakeram_256x64.sv xcheck_models/fakeram_256x128.sv reset_order_tb.sv)
RESET_ORDER_FAULT := tests/cases/ack_clear_at_flag.patch

.PHONY: reset-order reset-order-fault
reset-order:
	@mkdir -p $(SIM_BUILD)/reset_order
	@echo "reset-order: gbe_top RTL from $(SIM_RTL)/, log in $(SIM_BUILD)/reset_order/run.log"
	@start=$$(date +%s); \
	{ poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) --top reset_order_tb $(reset_order_sources) -v $(XCHECK_CELL_MODELS); \
	  echo $$? > $(SIM_BUILD)/reset_order/status; } 2>&1 | tee $(SIM_BUILD)/reset_order/run.log | grep --line-buffered -v 'warning'; \
	$(call sim_verdict,reset-order,$(SIM_BUILD)/reset_order/status,$(SIM_BUILD)/reset_order/run.log,^reset_order PASS)
reset-order-fault:
	@rm -rf $(SIM_BUILD)/reset_order_fault && mkdir -p $(SIM_BUILD)/reset_order_fault
	@cp -r rtl $(SIM_BUILD)/reset_order_fault/
	@patch -s -d $(SIM_BUILD)/reset_order_fault -p1 < $(RESET_ORDER_FAULT)
	@echo "reset-order-fault: $(RESET_ORDER_FAULT) applied, the check must fail"
	@if $(MAKE) --no-print-directory reset-order SIM_RTL=$(SIM_BUILD)/reset_order_fault/rtl SIM_BUILD=$(SIM_BUILD)/reset_order_fault > $(SIM_BUILD)/reset_order_fault/make.log 2>&1; then \
	  echo "reset-order-fault: FAIL (the check passed on the faulty RTL)"; exit 1; \
	elif grep -q '^reset_order FAIL: [0-9]* of' $(SIM_BUILD)/reset_order_fault/reset_order/run.log; then \
	  grep '^reset_order FAIL' $(SIM_BUILD)/reset_order_fault/reset_order/run.log; echo "reset-order-fault: PASS (the check failed as it must)"; \
	else \
	  tail -5 $(SIM_BUILD)/reset_order_fault/make.log; echo "reset-order-fault: FAIL (the run did not reach its verdict)"; exit 1; \
	fi
