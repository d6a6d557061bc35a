# Formal proof of the accumulator and counter rules

FORMAL_RTL ?= rtl
FORMAL_BUILD := build/formal
FORMAL_SOURCES = $(FORMAL_RTL)/gbe_pkg.sv $(FORMAL_RTL)/lib/clock_gate.sv $(FORMAL_RTL)/lib/sram_256x128.sv \
  $(FORMAL_RTL)/agg_fifo.sv $(FORMAL_RTL)/agg_combine.sv $(FORMAL_RTL)/agg_accum.sv \
  $(FORMAL_RTL)/top_csr_counter.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv $(wildcard formal/*.sv)

# Prove the three tasks and pass only when each reports PASS
.PHONY: formal
formal:
	@rm -rf $(FORMAL_BUILD)
	@mkdir -p $(FORMAL_BUILD)/src
	@cp $(FORMAL_SOURCES) $(FORMAL_BUILD)/src/
	@cp formal/accum_rules.sby $(FORMAL_BUILD)/
	@echo "formal: row update, merge and counter rules, RTL from $(FORMAL_RTL)/, log in $(FORMAL_BUILD)/sby.log"
	@start=$$(date +%s); \
	cd $(FORMAL_BUILD) && { TMPDIR=/tmp sby -f accum_rules.sby; echo $$? > status; } 2>&1 | tee sby.log \
	  | grep --line-buffered -E 'summary: engine|successful proof|Assert failed|ERROR|DONE'; \
	status=$$(cat status 2>/dev/null || echo 127); \
	[ $$(grep -c 'DONE (PASS, rc=0)' sby.log) -eq 3 ] || status=1; \
	echo "formal: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "formal: PASS"; else echo "formal: FAIL (exit $$status)"; fi; \
	exit $$status
