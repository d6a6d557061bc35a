# Songkhla-GBE build

LEVELS := trie_bank aggregator gbe_top

# The steps share build folders and pinned CPUs, and each layout or sign-off
# tool takes threads of its own, so make runs one step at a time, also under -j
.NOTPARALLEL:

.PHONY: all floorplan place check images ci
all: place

include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk
include tools/final.mk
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

# Placed cells of every level by cause
.PHONY: census
census:
	python3 scripts/cell_census.py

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

# Every level of both revisions to GDS, the sign-off command on each,
# partitions first and the final top last, then the project's own checks.
# Each step runs even when an earlier one failed, and the target fails if
# any did.
SIGNOFF_LEVELS := trie_bank aggregator gbe_top
# make signoff RELEASE=1 applies the release bars, under which nothing may be open
SIGNOFF_FLAGS := $(if $(RELEASE),--release)
.PHONY: signoff layouts own-checks
layouts:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory views-trie_bank views-aggregator
	$(MAKE) --no-print-directory gds-gbe_top
	$(MAKE) --no-print-directory views-gbe_top
signoff: layouts final-layouts
	@status=0; \
	for level in $(SIGNOFF_LEVELS) gbe_top_final; do \
	  echo "sign-off of $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks own-checks-final || status=1; \
	exit $$status
own-checks: scan-check xcheck formal targets flat-timing

# Hand-off views of every level of both revisions
HANDOFF := build/handoff
.PHONY: handoff
handoff: layouts final-layouts
	$(MAKE) --no-print-directory handoff-sdc handoff-sdc-final
	scripts/handoff.sh $(HANDOFF)

# Final revision: the base sources with the patches of eco/ applied, in a
# copy, so that the base still builds from the tree as it stands
FINAL_PATCHES := $(sort $(wildcard eco/*.patch))
FINAL_BASE_FILES := design.json $(shell find rtl tb model designs -type f)
build/final/design.json: $(FINAL_PATCHES) $(FINAL_BASE_FILES) scripts/final_design.py
	@test -n "$(FINAL_PATCHES)" || { echo "final revision: no patch in eco/"; exit 1; }
	@rm -rf build/final/src
	@mkdir -p build/final/src
	@cp -r rtl tb model designs design.json build/final/src/
	@for patch in $(FINAL_PATCHES); do echo "final revision: applying $$patch"; patch -s -d build/final/src -p1 --forward < $$patch || exit 1; done
	@python3 scripts/final_design.py build/final/src/design.json $@

# The final top is built on the views that the base top was built on
FINAL_VIEWS := $(foreach level,trie_bank aggregator,$(addprefix $(level)/blocks/$(level),.lef .gds _slow.lib _typical.lib _fast.lib))
.PHONY: final-views-check final-layouts
final-views-check:
	@for view in $(FINAL_VIEWS); do \
	  cmp -s build/$$view build/gbe_top/blocks/$$(basename $$view) || { echo "final revision: build/$$view differs from the base top's view"; exit 1; }; \
	done
	@echo "final revision: the partitions' views are the base top's"
final-layouts: layouts
	$(MAKE) --no-print-directory gds-final
	$(MAKE) --no-print-directory views-final

# Own checks of the final revision: the partitions' proof is the base's,
# since their RTL is the same
.PHONY: targets-final flat-timing-final own-checks-final
targets-final:
	python3 scripts/check_targets.py --revision final
flat-timing-final:
	FLAT_TOP_DIR=build/signoff/gbe_top_final FLAT_OUT=build/flat_timing_final scripts/flat_timing.sh
own-checks-final: scan-check-final xcheck-final targets-final flat-timing-final
