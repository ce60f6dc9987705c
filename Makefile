# Pipal-TJA build: RTL to placement, checks and sign-off

SIGNOFF_CONFIG := signoff/pipal_tja.toml
ECO_CONFIG := signoff/pipal_tja_eco.toml
S1400_CONFIG := signoff/pipal_tja_1400.toml
COMPACT_CONFIG := signoff/pipal_tja_compact.toml
METAL_CONFIG := signoff/pipal_tja_metal.toml
LOWPOWER_CONFIG := signoff/pipal_tja_lowpower.toml
.DEFAULT_GOAL := all
SIGNOFF_JOBS ?= 8
# make signoff runs the six configurations in two lanes of three, side by side, with six jobs in
# all. Three lanes of four jobs ran out of memory in two runs' routing check (run clean6), whose
# tile processes take about 7.5 GB each, so the two lanes stay under 48 GB.
SIGNOFF_LANE_JOBS ?= 3

include tools/synth.mk
include tools/flow.mk
include tools/checks.mk
include tools/eco.mk
include tools/speed.mk
include tools/compact.mk
include tools/metal.mk
include tools/metal_bench.mk
include tools/metal_checks.mk
include tools/lowpower.mk

.PHONY: all bench eco-bench s1400-bench mutants early lowpower-early test signoff signoff-scripts signoff-scripts-1.0 \
  signoff-scripts-1.1 signoff-scripts-1.2 signoff-scripts-1.3 signoff-scripts-1.4 signoff-scripts-1.6

# Release 1.0 from the frozen RTL, release 1.1 as an ECO on its routed database, release 1.2,
# the 1.4 GHz speed grade of release 1.1 in its outline, and release 1.3, the compact derivative
# of release 1.1, release 1.4, the metal-only ECO on release 1.3, and release 1.6, the power
# recovery of release 1.4 with the counter repair. Release 1.5, the power recovery without the
# repair, is built from commit f156562.
all: gds eco-gds s1400-gds compact-gds metal-gds lowpower-gds

# Testbench on the RTL, through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# The patched testbench and the ring period study need the patched copy
eco-bench-checks ring-period-fault ring-period-fault-fail: eco-src

# The patched testbench on the patched RTL
eco-bench: eco-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/eco_bench

# The patched testbench on the patched RTL at the speed grade's period
s1400-bench: $(S1400_DESIGN)
	signoff run $(S1400_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/s1400_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Constraints and taps on the placed design
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/3_place.def --out build/signoff/early

# Everything CI runs, in order
test:
	sh scripts/run_checks.sh

# Whole sign-off of the six releases, then the project's own checks on the six layouts
# The configurations run in two lanes of three, each lane in order; a lane's log is kept beside
# its runs. Each layout's checks read the parasitics of its own sign-off run.
SIGNOFF_LANES := "$(SIGNOFF_CONFIG) $(ECO_CONFIG) $(S1400_CONFIG)" "$(COMPACT_CONFIG) $(METAL_CONFIG) $(LOWPOWER_CONFIG)"

signoff: gds eco-gds s1400-gds $(S1400_DESIGN) compact-gds metal-gds metal-synth lowpower-gds
	@mkdir -p build/signoff
	@lane=0; for configs in $(SIGNOFF_LANES); do \
	  lane=$$((lane + 1)); \
	  ( status=0; for config in $$configs; do \
	      name=$$(basename $$config .toml); \
	      signoff run $$config -j $(SIGNOFF_LANE_JOBS) --out build/signoff/$$name || status=1; \
	    done; exit $$status ) > build/signoff/lane$$lane.log 2>&1 & \
	  eval "pid$$lane=$$!"; \
	done; \
	status=0; for lane in 1 2; do \
	  eval "wait \$$pid$$lane" || status=1; \
	  grep -h "^SIGNOFF " build/signoff/lane$$lane.log; \
	done; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

SIGNOFF_SCRIPTS := scan-shift reset-state clock-figures fixed-paths hold-endpoints clock-trace

signoff-scripts:
	@status=0; \
	for release in 1.0 1.1 1.2 1.3 1.4 1.6; do \
	  $(MAKE) --no-print-directory signoff-scripts-$$release || status=1; \
	done; \
	exit $$status

signoff-scripts-1.0: gds
	@status=0; \
	for target in check-floorplan $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF=build/signoff/pipal_tja/parasitics \
	    || { echo "release 1.0 $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

signoff-scripts-1.1: eco-gds
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS) eco-paths; do \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF=build/signoff/pipal_tja_eco/parasitics \
	    CHECK_NETLIST=$(ECO_FLOW_DIR)/final.v SCAN_REPORT=$(ECO_FLOW_DIR)/reports/scan_chains.txt \
	    CHECK_DB=$(ECO_FLOW_DIR)/final.odb CHECKS_DIR=$(ECO_FLOW_DIR)/checks CHECK_DESIGN=$(ECO_SRC)/design.json \
	    || { echo "release 1.1 $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

# The speed grade's checks read its own constraints in both modes.
signoff-scripts-1.2: s1400-gds $(S1400_DESIGN)
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  SDC_FILE=$(S1400_SDC) SHIFT_SDC_FILE=$(S1400_SHIFT_SDC) \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF=build/signoff/pipal_tja_1400/parasitics \
	    CHECK_NETLIST=$(S1400_FLOW_DIR)/final.v SCAN_REPORT=$(S1400_FLOW_DIR)/reports/scan_chains.txt \
	    CHECK_DB=$(S1400_FLOW_DIR)/final.odb CHECKS_DIR=$(S1400_FLOW_DIR)/checks CHECK_DESIGN=$(S1400_DESIGN) \
	    || { echo "release 1.2 $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

# The compact derivative's checks: the same scripts on its layout and sign-off parasitics, the
# floorplan check with its pin table, the pin table against release 1.1's DEF, and the spare map.
signoff-scripts-1.3: compact-gds
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF=build/signoff/pipal_tja_compact/parasitics \
	    CHECK_NETLIST=$(COMPACT_FLOW_DIR)/final.v SCAN_REPORT=$(COMPACT_FLOW_DIR)/reports/scan_chains.txt \
	    CHECK_DB=$(COMPACT_FLOW_DIR)/final.odb CHECKS_DIR=$(COMPACT_FLOW_DIR)/checks CHECK_DESIGN=$(ECO_SRC)/design.json \
	    || { echo "release 1.3 $$target: FAILED"; status=1; }; \
	done; \
	for target in compact-check-floorplan compact-check-floorplan-routed check-pin-table compact-spare-map-check; do \
	  $(MAKE) --no-print-directory $$target || { echo "release 1.3 $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 1.4's checks: the same scripts on its layout and sign-off parasitics, the floorplan
# check on the routed layout, the paths through the used spares, the spare map and change list,
# and the GDS against release 1.3's layer by layer.
signoff-scripts-1.4: metal-gds
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS) metal-paths; do \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF=build/signoff/pipal_tja_metal/parasitics \
	    CHECK_NETLIST=$(METAL_FLOW_DIR)/final.v SCAN_REPORT=$(COMPACT_FLOW_DIR)/reports/scan_chains.txt \
	    CHECK_DB=$(METAL_FLOW_DIR)/final.odb CHECKS_DIR=$(METAL_FLOW_DIR)/checks CHECK_DESIGN=$(METAL_SRC)/design.json \
	    || { echo "release 1.4 $$target: FAILED"; status=1; }; \
	done; \
	for target in metal-check-floorplan-routed metal-spare-map-check change-list-check gds-layers; do \
	  $(MAKE) --no-print-directory $$target || { echo "release 1.4 $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 1.6's checks: the same scripts on its layout and sign-off parasitics, the clock gates'
# test enables in its routed netlist, the floorplan check on the routed layout, the spare map and
# its synthesis against release 1.4's RTL with the counter repair.
signoff-scripts-1.6: lowpower-gds
	@status=0; \
	for target in $(SIGNOFF_SCRIPTS) scan-gate-enable; do \
	  $(MAKE) --no-print-directory $$target CHECK_SPEF=build/signoff/pipal_tja_lowpower/parasitics \
	    CHECK_NETLIST=$(LOWPOWER_FLOW_DIR)/final.v SCAN_REPORT=$(LOWPOWER_FLOW_DIR)/reports/scan_chains.txt \
	    CHECK_DB=$(LOWPOWER_FLOW_DIR)/final.odb CHECKS_DIR=$(LOWPOWER_FLOW_DIR)/checks CHECK_DESIGN=$(LOWPOWER_SRC)/design.json \
	    || { echo "release 1.6 $$target: FAILED"; status=1; }; \
	done; \
	for target in lowpower-check-floorplan-routed lowpower-spare-map-check lowpower-equiv-1.4; do \
	  $(MAKE) --no-print-directory $$target || { echo "release 1.6 $$target: FAILED"; status=1; }; \
	done; \
	exit $$status

# Release 1.6's constraints and taps on its placed design
lowpower-early: lowpower-place
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_JOBS) --early $(LOWPOWER_FLOW_DIR)/3_place.def --out build/signoff/lowpower_early
