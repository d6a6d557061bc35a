# Songkhla-GBE build

LEVELS := trie_bank aggregator gbe_top

.PHONY: all floorplan place check images ci
all: place

include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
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

# Flat timing across the levels, on the sign-off runs' netlists and parasitics
.PHONY: flat-timing
flat-timing:
	scripts/flat_timing.sh

# Small picture of the routed top for the README
doc/images/gbe_top_small.png: doc/images/gbe_top_route.png
	convert $< -resize 640x $@

# Every level to GDS, the sign-off command on each, partitions first, then
# the project's own checks. Each step runs even when an earlier one failed,
# and the target fails if any did.
SIGNOFF_LEVELS := trie_bank aggregator gbe_top
# make signoff RELEASE=1 applies the release bars, under which nothing may be open
SIGNOFF_FLAGS := $(if $(RELEASE),--release)
.PHONY: signoff layouts own-checks
layouts:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory views-trie_bank views-aggregator
	$(MAKE) --no-print-directory gds-gbe_top
	$(MAKE) --no-print-directory views-gbe_top
signoff: layouts
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off of $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status
own-checks: scan-check xcheck formal targets flat-timing

# Hand-off views of every level
HANDOFF := build/handoff
.PHONY: handoff
handoff: layouts
	$(MAKE) --no-print-directory handoff-sdc
	scripts/handoff.sh $(HANDOFF)
