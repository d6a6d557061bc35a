# Synthesis and equivalence rules

SYNTH_LEVELS := trie_bank aggregator gbe_top
FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow corner libraries, RVT first, SRAMs last
SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_LIBS += $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib

# Sources from each level's design file, or by name until it exists
design_json_gbe_top := design.json
design_json_trie_bank := designs/trie_bank.json
design_json_aggregator := designs/aggregator.json
named_sources_gbe_top := rtl/gbe_pkg.sv $(wildcard rtl/lib/*.sv) $(filter-out rtl/gbe_pkg.sv,$(wildcard rtl/*.sv))
named_sources_trie_bank := rtl/gbe_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/bank_*.sv) rtl/trie_bank.sv
named_sources_aggregator := rtl/gbe_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/agg_*.sv) rtl/aggregator.sv
rtl_sources = $(if $(wildcard $(design_json_$(1))),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(design_json_$(1))),$(named_sources_$(1)))

clocks_gbe_top := clk csr_clk
clocks_trie_bank := clk
clocks_aggregator := clk
blackboxes_gbe_top := --blackbox trie_bank --blackbox aggregator

# The checker refuses paths through links, so it runs in the real folder
real_folder = $(shell mkdir -p $(1) && cd $(1) && pwd -P)

define synth_level
.PHONY: synth-$(1) equivalence-$(1)

synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: $(call rtl_sources,$(1)) constraints/$(1).func.sdc constraints/common.sdc $(wildcard constraints/partition_ports.sdc) tools/synth.tcl
	@mkdir -p build/$(1)/synth
	@echo "synthesis of $(1), log in build/$(1)/synth/synth.log"
	@SYNTH_LIBS="$(SYNTH_LIBS)" gatesyn tools/synth.tcl $(1) build/$(1)/synth constraints/$(1).func.sdc $(call rtl_sources,$(1)) > build/$(1)/synth/synth.log 2>&1 || { tail -30 build/$(1)/synth/synth.log; exit 1; }
	@grep -h -e 'FLOW-040' -e 'SLVT share' -e '^worst slack' build/$(1)/synth/synth.log

equivalence-$(1): NETLIST ?= build/$(1)/synth/$(1).v
equivalence-$(1): build/$(1)/synth/$(1).v
	@echo "equivalence of $$(NETLIST) against the RTL of $(1)"
	@rm -rf build/$(1)/equivalence/in
	@mkdir -p build/$(1)/equivalence/in
	@echo "reference from the RTL, log in build/$(1)/equivalence/ref.log"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(blackboxes_$(1)) --remove-port scan_out -o $$(call real_folder,build/$(1)/equivalence/in)/ref.v --findings $$(call real_folder,build/$(1)/equivalence/in)/ref.findings $(call rtl_sources,$(1)) > build/$(1)/equivalence/ref.log 2>&1 || { cat build/$(1)/equivalence/ref.log; exit 1; }
	@python3 tools/eqcheck/strip_ports.py --top $(1) --port scan_out $$(NETLIST) build/$(1)/equivalence/in/net.v
	@cp -r build/$(1)/synth/stages build/$(1)/equivalence/in/stages
	@python3 tools/eqcheck/make_job.py --top $(1) --findings build/$(1)/equivalence/in/ref.findings $(addprefix --clock ,$(clocks_$(1))) $(addprefix --lib ,$(SYNTH_LIBS)) build/$(1)/equivalence/job.yaml
	@echo "proof running, log in build/$(1)/equivalence/run.log"
	@cd $$(call real_folder,build/$(1)/equivalence) && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; grep -h 'Verdict' run.log; exit $$$$status
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(SYNTH_LEVELS))
