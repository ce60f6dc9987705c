# Release 1.6: release 1.5, the power recovery of release 1.4, with the counter repair, in a new
# layout in release 1.4's outline and pins; included by the top Makefile after metal.mk.
#
# The source is release 1.4's twice-patched copy with the copy_reset bench patch, then the power
# patch and the counter repair, each held to the RTL, in a copy of its own under
# build/lowpower/src; eco_source.py refuses a power or repair patch with any hunk outside the RTL.
# Synthesis runs the same script at 833.333 ps with the power settings of
# tools/synth_lowpower.tcl, and the stages of flow.mk run in build/lowpower/flow with
# flow/lowpower.tcl. Release 1.5's own copy (the same without the repair) is built under
# build/lowpower/src_1.5 for the bench's copy_reset runs on its RTL alone.

LOWPOWER_DIR ?= build/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_PATCH := eco/power.patch
LOWPOWER_BENCH_PATCH := eco/counter_copy_bench.patch
LOWPOWER_REPAIR_PATCH := eco/counter_copy.patch
LOWPOWER_SRC_1.5 := $(LOWPOWER_DIR)/src_1.5
LOWPOWER_REF_SRC := $(LOWPOWER_DIR)/ref_src
LOWPOWER_SYNTH_DIR := $(LOWPOWER_DIR)/synth
LOWPOWER_NETLIST := $(LOWPOWER_SYNTH_DIR)/pipal_tja.v
LOWPOWER_SYNTH_SETTINGS := tools/synth_lowpower.tcl
LOWPOWER_FLOW_DIR ?= $(LOWPOWER_DIR)/flow
LOWPOWER_SETTINGS := flow/lowpower.tcl
LOWPOWER_SPARE_MAP := doc/spare_map_1.6.csv

.PHONY: lowpower-src lowpower-synth lowpower-patch-check-fail

lowpower-src: $(LOWPOWER_SRC)/design.json

LOWPOWER_SOURCES = $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*/*.sv model/*.sv)) design.json $(METAL_PATCHES) \
  $(LOWPOWER_BENCH_PATCH) $(LOWPOWER_PATCH) $(LOWPOWER_REPAIR_PATCH) scripts/eco_source.py

$(LOWPOWER_DIR)/src.inputs: FORCE
	$(call flow_stamp,$(LOWPOWER_SOURCES),$(METAL_PATCHES) $(LOWPOWER_BENCH_PATCH) $(LOWPOWER_PATCH) $(LOWPOWER_REPAIR_PATCH))

$(LOWPOWER_SRC)/design.json: $(LOWPOWER_DIR)/src.inputs
	python3 scripts/eco_source.py --out $(LOWPOWER_SRC) $(METAL_PATCHES) $(LOWPOWER_BENCH_PATCH) \
	  --rtl-only $(LOWPOWER_PATCH) --rtl-only $(LOWPOWER_REPAIR_PATCH)

# Release 1.5's RTL under release 1.6's bench: the same patches without the repair
$(LOWPOWER_DIR)/src_1.5.inputs: FORCE
	$(call flow_stamp,$(LOWPOWER_SOURCES),$(METAL_PATCHES) $(LOWPOWER_BENCH_PATCH) $(LOWPOWER_PATCH))

$(LOWPOWER_SRC_1.5)/design.json: $(LOWPOWER_DIR)/src_1.5.inputs
	python3 scripts/eco_source.py --out $(LOWPOWER_SRC_1.5) $(METAL_PATCHES) $(LOWPOWER_BENCH_PATCH) \
	  --rtl-only $(LOWPOWER_PATCH)

# Release 1.4's RTL with the repair alone, the reference of lowpower-equiv-1.4
$(LOWPOWER_DIR)/ref_src.inputs: FORCE
	$(call flow_stamp,$(LOWPOWER_SOURCES),$(METAL_PATCHES) $(LOWPOWER_REPAIR_PATCH))

$(LOWPOWER_REF_SRC)/design.json: $(LOWPOWER_DIR)/ref_src.inputs
	python3 scripts/eco_source.py --out $(LOWPOWER_REF_SRC) $(METAL_PATCHES) --rtl-only $(LOWPOWER_REPAIR_PATCH)

# Sign-off's bench on release 1.6's RTL, bench and model
.PHONY: lowpower-bench lowpower-copy-reset-1.5

lowpower-bench: $(LOWPOWER_SRC)/design.json
	@command -v signoff > /dev/null || { echo "FAIL lowpower-bench: no signoff command on PATH"; exit 1; }
	signoff run $(LOWPOWER_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/lowpower_bench

# The bench's copy_reset runs on release 1.5's RTL, given its revision byte, must each fail on
# counter copies that hold neither the job's figures nor the earlier ones; bench_checks fails any
# run that passes or fails on another line.
COPY_RESET_DIR ?= build/checks/copy_reset_1.5
COPY_RESET_LOST := copy reset at -?[0-9]+ \(last beat (out|not out)\): PAIR_COUNT

lowpower-copy-reset-1.5: $(LOWPOWER_SRC)/design.json $(LOWPOWER_SRC_1.5)/design.json
	@mkdir -p $(COPY_RESET_DIR)
	@echo "== lowpower-copy-reset-1.5: release 1.6's copy_reset runs on release 1.5's RTL"
	@$(CHECK_SIMULATOR) scripts/bench_checks --design $(LOWPOWER_SRC)/design.json \
	  --rtl-from $(LOWPOWER_SRC_1.5)/design.json --out $(COPY_RESET_DIR) \
	  $(foreach period,4 16 40,--run "+test=copy_reset +revision=3 +ring_period_ns=$(period)" \
	    --expect "test=copy_reset$(comma)revision=3$(comma)ring_period_ns=$(period)=$(COPY_RESET_LOST)") \
	  > $(COPY_RESET_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL) " $(COPY_RESET_DIR)/run.log; \
	if [ $$status -ne 0 ] && ! grep -q -E "^FAIL bench_checks:" $(COPY_RESET_DIR)/run.log; then \
	  echo "FAIL lowpower-copy-reset-1.5: bench_checks stopped with exit $$status, log $(COPY_RESET_DIR)/run.log"; \
	  tail -n 5 $(COPY_RESET_DIR)/run.log; \
	fi; \
	exit $$status

# The power patch with a bench hunk added must be refused, and the copy not made.
lowpower-patch-check-fail:
	@mkdir -p $(LOWPOWER_DIR)/check_fail
	@cat $(LOWPOWER_PATCH) tests/cases/power_patch_bench_hunk.patch > $(LOWPOWER_DIR)/check_fail/bench_hunk.patch
	@if python3 scripts/eco_source.py --out $(LOWPOWER_DIR)/check_fail/src $(METAL_PATCHES) \
	     --rtl-only $(LOWPOWER_DIR)/check_fail/bench_hunk.patch > $(LOWPOWER_DIR)/check_fail/eco_source.log 2>&1; then \
	  echo "FAIL lowpower-patch-check-fail: a power patch with a bench hunk was applied"; exit 1; \
	elif grep -E "is refused: a hunk changes tb/" $(LOWPOWER_DIR)/check_fail/eco_source.log \
	     && test ! -e $(LOWPOWER_DIR)/check_fail/src; then \
	  echo "PASS lowpower-patch-check-fail: the bench hunk was refused and no copy was made"; \
	else \
	  echo "FAIL lowpower-patch-check-fail: no refusal names the bench hunk, log $(LOWPOWER_DIR)/check_fail/eco_source.log"; exit 1; \
	fi

# Synthesis of the thrice-patched copy, by the same script with the power settings
lowpower-synth: $(LOWPOWER_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(LOWPOWER_SYNTH_DIR) SYNTH_SETTINGS=$(LOWPOWER_SYNTH_SETTINGS) \
	  RTL_FILES="$(sort $(wildcard $(LOWPOWER_SRC)/rtl/*.sv))"

# Layout stages
LOWPOWER_FLOW_VARS = FLOW_DIR=$(LOWPOWER_FLOW_DIR) FLOW_NETLIST=$(LOWPOWER_NETLIST) FLOW_SDC=$(FLOW_SDC) \
                     FLOW_SETTINGS_EXTRA=$(LOWPOWER_SETTINGS) \
                     FLOW_EXTRA_INPUTS="$(COMPACT_SETTINGS) $(COMPACT_PIN_TABLE) flow/spares.tcl" \
                     FROZEN_DEF= FINISH_FROM=5_1_hold

.PHONY: lowpower-floorplan lowpower-place lowpower-cts lowpower-route lowpower-finish lowpower-gds \
  lowpower-picture lowpower-check-floorplan lowpower-check-floorplan-routed lowpower-spare-map \
  lowpower-spare-map-check lowpower-spare-map-fail

lowpower-floorplan lowpower-place lowpower-cts lowpower-route lowpower-finish lowpower-gds lowpower-picture: lowpower-synth
	@$(MAKE) --no-print-directory $(patsubst lowpower-%,%,$(subst lowpower-picture,lowpower-layout-picture,$@)) \
	  $(LOWPOWER_FLOW_VARS)

lowpower-check-floorplan: lowpower-synth
	@$(MAKE) --no-print-directory check-floorplan $(LOWPOWER_FLOW_VARS)

lowpower-check-floorplan-routed: lowpower-synth
	@$(MAKE) --no-print-directory check-floorplan-routed $(LOWPOWER_FLOW_VARS)

lowpower-spare-map: lowpower-finish
	python3 scripts/spare_map.py --def $(LOWPOWER_FLOW_DIR)/final.def --layout "power recovery with the counter repair (release 1.6)" --out $(LOWPOWER_SPARE_MAP)

lowpower-spare-map-check: lowpower-finish
	python3 scripts/spare_map.py --def $(LOWPOWER_FLOW_DIR)/final.def --layout "power recovery with the counter repair (release 1.6)" --check $(LOWPOWER_SPARE_MAP)

# Power on the workload's activity over the locked window, for a stage of a layout: the stage's
# netlist runs the workload in the simulator, which dumps the window, and laypnr reads the dump
# with the stage's parasitics (placement estimates, or POWER_SPEF).
POWER_FROM_NS := 2000
POWER_TO_NS := 7000
POWER_FLOW_DIR ?= $(LOWPOWER_FLOW_DIR)
POWER_DESIGN ?= $(LOWPOWER_SRC)/design.json
POWER_SPEF ?=
POWER_THREADS ?= 4
# A tag keeps a report over another window apart, such as _run for the whole run.
POWER_TAG ?=
POWER_DIR = $(POWER_FLOW_DIR)/power_$*$(POWER_TAG)

.PHONY: power-report-%
.PRECIOUS: $(POWER_FLOW_DIR)/power_%$(POWER_TAG)/breakdown.txt

power-report-%: $(POWER_FLOW_DIR)/power_%$(POWER_TAG)/breakdown.txt
	@head -n 12 $<

$(POWER_FLOW_DIR)/power_%$(POWER_TAG)/breakdown.txt: $(POWER_FLOW_DIR)/%.odb scripts/power_report.tcl scripts/power_activity \
    scripts/power_breakdown.py
	@mkdir -p $(POWER_DIR)
	POWER_STEP=netlist POWER_DB=$< POWER_OUT=$(POWER_DIR) laypnr -threads $(POWER_THREADS) -no_splash -exit \
	  scripts/power_report.tcl > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 20 $(POWER_DIR)/netlist.log; exit 1; }
	SIMULATOR="sh tools/simulate.sh" SIM_THREADS=$(POWER_THREADS) SIM_BUILD_THREADS=$(POWER_THREADS) \
	  python3 scripts/power_activity --netlist $(POWER_DIR)/netlist.v --design $(POWER_DESIGN) --out $(POWER_DIR) \
	  --from-ns $(POWER_FROM_NS) --to-ns $(POWER_TO_NS)
	POWER_STEP=power POWER_DB=$< POWER_OUT=$(POWER_DIR) POWER_SPEF=$(POWER_SPEF) POWER_VCD=$(POWER_DIR)/window.vcd \
	  POWER_SCOPE=$$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(POWER_DESIGN))/dut \
	  POWER_FROM_NS=$(POWER_FROM_NS) POWER_TO_NS=$(POWER_TO_NS) laypnr -threads $(POWER_THREADS) -no_splash -exit \
	  scripts/power_report.tcl > $(POWER_DIR)/power.log 2>&1 || { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	@cat $(POWER_DIR)/summary.txt
	python3 scripts/power_breakdown.py --instances $(POWER_DIR)/instances.tsv --netlist $(POWER_DIR)/netlist.v \
	  --vcd $(POWER_DIR)/window.vcd --from-ns $(POWER_FROM_NS) --to-ns $(POWER_TO_NS) \
	  --out $@ --csv $(POWER_DIR)/registers.csv
	rm -f $(POWER_DIR)/window.vcd

# Release 1.6's synthesis against release 1.4's RTL with the counter repair alone: every register
# and output of the four times patched design equals the reference's, so the power patch changes
# no register's value. The job is the main equivalence job, with that RTL as the reference and
# release 1.6's synthesis hints.
LOWPOWER_EQUIV_DIR := $(LOWPOWER_DIR)/equiv_1.4
.PHONY: lowpower-equiv-1.4

lowpower-equiv-1.4: $(LOWPOWER_EQUIV_DIR)/equivalent

$(LOWPOWER_EQUIV_DIR)/inputs.sha256: lowpower-synth $(LOWPOWER_REF_SRC)/design.json FORCE
	$(call refresh_digest,$(LOWPOWER_NETLIST) $(sort $(wildcard $(LOWPOWER_REF_SRC)/rtl/*.sv)) tools/equiv.yaml.in tools/lowpower.mk,$(EQUIV_THREADS) $(EQUIV_WALL_S) $(shell eqcheck --version))

$(LOWPOWER_EQUIV_DIR)/equivalent: $(LOWPOWER_EQUIV_DIR)/inputs.sha256
	rm -rf $@ $(LOWPOWER_EQUIV_DIR)/in $(LOWPOWER_EQUIV_DIR)/report.json $(LOWPOWER_EQUIV_DIR)/eqcheck.log
	mkdir -p $(LOWPOWER_EQUIV_DIR)/in
	gatesyn ref --top pipal_tja $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(LOWPOWER_EQUIV_DIR)/in/ref.found -o $(LOWPOWER_EQUIV_DIR)/in/ref.v $(sort $(wildcard $(LOWPOWER_REF_SRC)/rtl/*.sv)) \
	  > $(LOWPOWER_EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(LOWPOWER_EQUIV_DIR)/ref.log; exit 1; }
	perl -0777 -pe 's/(module\s+pipal_tja\s*\([^;]*?)\s*,\s*scan_out\s*\)/$$1)/ or die "scan_out is not the last port\n"; \
	               s/\boutput(\s+\[15:0\]\s*)scan_out\s*;/wire$$1scan_out;/ or die "scan_out is no output\n"' \
	  $(LOWPOWER_NETLIST) > $(LOWPOWER_EQUIV_DIR)/in/netlist.v
	cp -r $(LOWPOWER_SYNTH_DIR)/stages $(LOWPOWER_EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml.in > $(LOWPOWER_EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(LOWPOWER_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 1 eqcheck.out; exit $$status
	touch $@

# Picture of release 1.6's clock tree: its clock nets over the placed cells, drawn by OpenROAD's
# viewer off screen
.PHONY: lowpower-clock-picture

lowpower-clock-picture: $(LOWPOWER_FLOW_DIR)/clock_tree.png

$(LOWPOWER_FLOW_DIR)/clock_tree.inputs: $(LOWPOWER_FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$< flow/settings.tcl flow/clock_picture.tcl,$(OPENROAD_VERSION))

$(LOWPOWER_FLOW_DIR)/clock_tree.png: $(LOWPOWER_FLOW_DIR)/clock_tree.inputs
	rm -f $@
	FLOW_DIR=$(LOWPOWER_FLOW_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  flow/clock_picture.tcl > $(LOWPOWER_FLOW_DIR)/clock_tree.log 2>&1 || { tail -n 20 $(LOWPOWER_FLOW_DIR)/clock_tree.log; exit 1; }
	@test -s $@
