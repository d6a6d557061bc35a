# Songkhla-GBE build

LEVELS := trie_bank aggregator gbe_top

.PHONY: all floorplan place check images ci
all: place

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include formal/formal.mk

# Layout stages of every level, partitions first, then the checks
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
	$(MAKE) --no-print-directory -k check
check: $(addprefix check-,$(LEVELS))
images: $(addprefix image-,$(LEVELS))

# Each level starts from its synthesized netlist
$(foreach level,$(LEVELS),$(eval floorplan-$(level) gp-$(level) place-$(level): build/$(level)/synth/$(level).v))

# Landing checks: bench, coverage and mutants of the top, the trie bank
# placed globally, checked and proved against its RTL, and the early
# sign-off of every level
ci:
	scripts/ci.sh

# Size and threshold-voltage targets over all levels
.PHONY: targets model
targets:
	python3 scripts/check_targets.py

# Protocol models, outside CI
model:
	model/protocol/run_models.sh
