# Pipal-TJA build: RTL to placement, checks and sign-off

SIGNOFF_CONFIG := signoff/pipal_tja.toml
.DEFAULT_GOAL := all
SIGNOFF_JOBS ?= 8

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk

.PHONY: all bench mutants early test signoff signoff-scripts

all: gds

# Testbench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Everything CI runs, in order
test:
	sh scripts/run_checks.sh

# Whole sign-off of the routed block, then the project's own checks
signoff: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/pipal_tja; \
	status=$$?; $(MAKE) signoff-scripts || status=1; exit $$status

signoff-scripts: gds
	@status=0; \
	for target in check-floorplan scan-shift reset-state clock-figures fixed-paths hold-endpoints clock-trace; do \
	  $(MAKE) $$target || { echo "$$target: FAILED"; status=1; }; \
	done; \
	exit $$status
