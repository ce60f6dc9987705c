# Release 1.4: a metal-only ECO on release 1.3's routed layout, made from its spare cells; included
# by the top Makefile after compact.mk.
#
# The twice-patched copy under build/metal/src takes release 1.1's patch and then the operator
# patch, in this order, and is synthesized by the same script and settings into build/metal/synth:
# the reference for equivalence. Release 1.1's copy (eco.mk) stays on release 1.1's patch alone.

METAL_DIR ?= build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/pipal_tja.v
METAL_PATCHES := eco/ring_period_revision.patch eco/operator_any.patch

.PHONY: metal-src metal-synth

metal-src: $(METAL_SRC)/design.json

$(METAL_DIR)/src.inputs: FORCE
	$(call flow_stamp,$(RTL_FILES) $(sort $(wildcard tb/*.sv tb/*/*.sv model/*.sv)) design.json $(METAL_PATCHES) scripts/eco_source.py,$(METAL_PATCHES))

$(METAL_SRC)/design.json: $(METAL_DIR)/src.inputs
	python3 scripts/eco_source.py --out $(METAL_SRC) $(METAL_PATCHES)

# Synthesis of the twice-patched copy, by the same rules and script as the main netlist
metal-synth: $(METAL_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(sort $(wildcard $(METAL_SRC)/rtl/*.sv))"

# The ECO stage on release 1.3's final database, with the compact's settings
METAL_FLOW_DIR ?= $(METAL_DIR)/flow
METAL_CHANGES := eco/operator_any_changes.csv
METAL_START := $(COMPACT_FLOW_DIR)/final.odb
# Release 1.3's files come from the compact flow's own stages, which the phony target runs once
# in a make, however many of its files are asked for; not in that target's own make
ifneq ($(FLOW_DIR),$(COMPACT_FLOW_DIR))
$(METAL_START) $(COMPACT_FLOW_DIR)/final.v $(COMPACT_FLOW_DIR)/final.def $(COMPACT_FLOW_DIR)/final.gds: compact-gds ;
endif
METAL_ENV = FLOW_DIR=$(METAL_FLOW_DIR) SDC_FILE=$(FLOW_SDC) FLOW_SETTINGS_EXTRA=$(COMPACT_SETTINGS) \
            METAL_START=$(METAL_START) METAL_CHANGES=$(METAL_CHANGES)
METAL_COMMON := flow/settings.tcl $(COMPACT_SETTINGS) flow/spares.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl

.PHONY: metal metal-gds metal-picture

metal: $(METAL_FLOW_DIR)/final.odb
metal-gds: $(METAL_FLOW_DIR)/final.gds

$(METAL_FLOW_DIR)/final.inputs: $(METAL_START) FORCE
	$(call flow_stamp,$(METAL_START) $(METAL_CHANGES) $(METAL_COMMON) flow/metal_eco.tcl,$(LATE_THREADS) $(LAYPNR_VERSION))

$(METAL_FLOW_DIR)/final.odb $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.v &: $(METAL_FLOW_DIR)/final.inputs
	rm -f $(METAL_FLOW_DIR)/final.odb $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.v
	@mkdir -p $(METAL_FLOW_DIR)/reports
	@start=$$(date +%s); \
	$(METAL_ENV) laypnr -no_splash -exit -threads $(LATE_THREADS) flow/metal_eco.tcl > $(METAL_FLOW_DIR)/final.log 2>&1 \
	  || { rm -f $(METAL_FLOW_DIR)/final.odb $(METAL_FLOW_DIR)/final.def $(METAL_FLOW_DIR)/final.v; \
	       tail -n 20 $(METAL_FLOW_DIR)/final.log; exit 1; }; \
	echo "flow/metal_eco.tcl: $$(( $$(date +%s) - start )) s, log $(METAL_FLOW_DIR)/final.log"
	@grep -h -E "^(used|touched nets|router|antenna|slow|fast|PASS|FAIL)" $(METAL_FLOW_DIR)/reports/metal_eco.txt

# GDS
$(METAL_FLOW_DIR)/final_gds.inputs: $(METAL_FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$< flow/gds.py,$(KLAYOUT_VERSION))

$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/final_gds.inputs
	rm -f $@
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd def_file=$(METAL_FLOW_DIR)/final.def -rd gds_file=$@ > $(METAL_FLOW_DIR)/final_gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(METAL_FLOW_DIR)/final_gds.log; exit 1; }; \
	echo "flow/gds.py: $$(( $$(date +%s) - start )) s, log $(METAL_FLOW_DIR)/final_gds.log"
	@test -s $@

# Changed cones against release 1.1's synthesis, matched on release 1.3's routed netlist
METAL_CONES_DIR := $(METAL_DIR)/cones
.PHONY: metal-cones metal-paths

metal-cones: $(METAL_CONES_DIR)/patch.txt

$(METAL_CONES_DIR)/cones.inputs: metal-synth eco-synth $(COMPACT_FLOW_DIR)/final.v FORCE
	@mkdir -p $(METAL_CONES_DIR)
	$(call flow_stamp,$(ECO_NETLIST) $(METAL_NETLIST) $(COMPACT_FLOW_DIR)/final.v scripts/eco_cones.py,$(ECO_JOBS) $(shell z3 --version))

$(METAL_CONES_DIR)/patch.txt: $(METAL_CONES_DIR)/cones.inputs
	rm -f $@
	python3 scripts/eco_cones.py --old $(ECO_NETLIST) --new $(METAL_NETLIST) --routed $(COMPACT_FLOW_DIR)/final.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) $(addprefix --macro ,$(ECO_MACROS)) --jobs $(ECO_JOBS) \
	  --out $(METAL_CONES_DIR)/patch.tcl --report $@ > $(METAL_CONES_DIR)/cones.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(METAL_CONES_DIR)/cones.log; exit 1; }
	@tail -n 1 $(METAL_CONES_DIR)/cones.log

# Pictures: the routed block, and its wires that differ from release 1.3 drawn over its routing
# in the area that holds the used spares and the four registers
METAL_PICTURE_AREA := 95 68 113 101

$(METAL_FLOW_DIR)/layout.inputs: $(METAL_FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$< flow/settings.tcl flow/picture.tcl,$(OPENROAD_VERSION))

$(METAL_FLOW_DIR)/layout.png: $(METAL_FLOW_DIR)/layout.inputs
	rm -f $@
	FLOW_DIR=$(METAL_FLOW_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  flow/picture.tcl > $(METAL_FLOW_DIR)/layout.log 2>&1 || { tail -n 20 $(METAL_FLOW_DIR)/layout.log; exit 1; }
	@test -s $@

$(METAL_FLOW_DIR)/layout_touched.png: $(METAL_FLOW_DIR)/final.gds $(COMPACT_FLOW_DIR)/final.gds scripts/touched_picture.py
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) scripts/touched_picture.py --before $(COMPACT_FLOW_DIR)/final.gds \
	  --after $(METAL_FLOW_DIR)/final.gds --area $(METAL_PICTURE_AREA) --out $@

metal-picture: $(METAL_FLOW_DIR)/layout.png $(METAL_FLOW_DIR)/layout_touched.png

# Worst paths through the used spares, on the ECO layout with the parasitics that CHECK_SPEF names
metal-paths:
	@mkdir -p $(METAL_FLOW_DIR)/checks
	@for mode in func shift; do \
	  METAL_CHANGES=$(METAL_CHANGES) CHECK_MODE=$$mode CHECK_DB=$(METAL_FLOW_DIR)/final.odb FLOW_DIR=$(METAL_FLOW_DIR) \
	    CHECK_OUT=$(METAL_FLOW_DIR)/checks/metal_paths_$$mode $(CHECK_LAYPNR) scripts/metal_paths.tcl \
	    > $(METAL_FLOW_DIR)/checks/metal_paths_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO) " $(METAL_FLOW_DIR)/checks/metal_paths_$$mode.log; \
	  [ $$status -eq 0 ] || { echo "FAIL metal_paths $$mode: exit $$status, log $(METAL_FLOW_DIR)/checks/metal_paths_$$mode.log"; exit 1; }; \
	done

# The floorplan check on release 1.4's routed layout, with the compact's settings; it reads the
# final DEF and never rebuilds a stage of the compact flow
.PHONY: metal-check-floorplan-routed

metal-check-floorplan-routed: $(METAL_FLOW_DIR)/final.def
	@$(METAL_ENV) NETLIST=$(ECO_NETLIST) CHECK_DEF=$(METAL_FLOW_DIR)/final.def laypnr -threads $(FLOW_THREADS) \
	  -no_splash -exit scripts/check_floorplan.tcl > $(METAL_FLOW_DIR)/final.def.check.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|N/A|INFO|check)" $(METAL_FLOW_DIR)/final.def.check.log; exit $$status
