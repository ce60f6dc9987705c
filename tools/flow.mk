# Layout stages from floorplan to GDS, run by laypnr; included by the top Makefile or used alone with make -f

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
LATE_THREADS ?= 8
FLOW_NETLIST ?= build/synth/pipal_tja.v
FLOW_SDC ?= constraints/func.sdc
# A second settings file read after flow/settings.tcl, and a DEF whose outline and pins the
# floorplan keeps; both are empty for release 1.0.
FLOW_SETTINGS_EXTRA ?=
FROZEN_DEF ?=
# Files that the second settings file reads, such as a pin table; empty for releases 1.0 to 1.2.
FLOW_EXTRA_INPUTS ?=
# The database that the finish stage starts from: the detailed route, or the hold ECO on it
# (release 1.3).
FINISH_FROM ?= 5_route
FLOW_COMMON := flow/settings.tcl $(FLOW_SETTINGS_EXTRA) $(FLOW_EXTRA_INPUTS) $(FLOW_SDC) /opt/signoff/sdc.tcl

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
           FLOW_SETTINGS_EXTRA=$(FLOW_SETTINGS_EXTRA) FROZEN_DEF=$(FROZEN_DEF) FINISH_FROM=$(FINISH_FROM)
LAYPNR = $(FLOW_ENV) laypnr -no_splash -exit
LAYPNR_VERSION := $(shell laypnr --version 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

.PHONY: floorplan pdn place cts route finish gds layout-picture check-floorplan views check-views \
  check-views-fail check-views-scan-fail check-views-manifest-fail check-floorplan-fail \
  check-floorplan-order-fail check-floorplan-routed check-floorplan-layer-fail FORCE

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
layout-picture: $(FLOW_DIR)/layout.png

# Each stage keeps a digest of its inputs beside its database: the scripts, the settings, the netlist
# or the previous database, and the tool's version. It is rewritten only when the digest changes, so a
# stage reruns on new content, never on a new date alone, and a stage that writes the same database
# again stops the ones after it.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One laypnr run: outputs removed first, the log kept, the wall time printed. A fourth argument
# sets the thread count of that run.
define flow_run
	rm -f $(2)
	@start=$$(date +%s); \
	$(LAYPNR) -threads $(or $(4),$(FLOW_THREADS)) $(1) > $(3) 2>&1 || { rm -f $(2); tail -n 20 $(3); exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s, log $(3)"
endef

# Floorplan
$(FLOW_DIR)/1_floorplan.inputs: $(FLOW_NETLIST) FORCE
	$(call flow_stamp,$(FLOW_NETLIST) $(FLOW_COMMON) $(FROZEN_DEF) flow/floorplan.tcl,$(FLOW_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.inputs
	$(call flow_run,flow/floorplan.tcl,$@ $(FLOW_DIR)/1_floorplan.def,$(FLOW_DIR)/1_floorplan.log)

# Power grid
$(FLOW_DIR)/2_pdn.inputs: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call flow_stamp,$< flow/settings.tcl $(FLOW_SETTINGS_EXTRA) $(FLOW_EXTRA_INPUTS) flow/pdn.tcl,$(FLOW_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.inputs
	$(call flow_run,flow/pdn.tcl,$@ $(FLOW_DIR)/2_pdn.def,$(FLOW_DIR)/2_pdn.log)

# Scan swap
$(FLOW_DIR)/3_1_scan.inputs: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call flow_stamp,$< flow/settings.tcl $(FLOW_SETTINGS_EXTRA) $(FLOW_EXTRA_INPUTS) flow/scan_swap.tcl,$(FLOW_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/3_1_scan.odb: $(FLOW_DIR)/3_1_scan.inputs
	$(call flow_run,flow/scan_swap.tcl,$@ $(FLOW_DIR)/3_1_scan.def,$(FLOW_DIR)/3_1_scan.log)

# Placement, scan stitching and repair
# build/flow/3_place.def feeds the early sign-off, and 3_place.v the equivalence check.
$(FLOW_DIR)/3_place.inputs: $(FLOW_DIR)/3_1_scan.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(FLOW_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.inputs
	$(call flow_run,flow/place.tcl,$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v,$(FLOW_DIR)/3_place.log)

# Clock trees and repair at both corners
$(FLOW_DIR)/4_cts.inputs: $(FLOW_DIR)/3_place.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) flow/cts.tcl,$(LATE_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.inputs
	$(call flow_run,flow/cts.tcl,$@ $(FLOW_DIR)/4_cts.def,$(FLOW_DIR)/4_cts.log,$(LATE_THREADS))
	@grep -h -E "^(PASS|FAIL)" $(FLOW_DIR)/reports/cts_timing.txt | tail -n 3

# Global and detailed route
$(FLOW_DIR)/5_route.inputs: $(FLOW_DIR)/4_cts.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) flow/route.tcl,$(LATE_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.inputs
	$(call flow_run,flow/route.tcl,$@ $(FLOW_DIR)/5_route.def,$(FLOW_DIR)/5_route.log,$(LATE_THREADS))
	@grep -h -E "^(PASS|FAIL|antenna|router)" $(FLOW_DIR)/reports/route_timing.txt

# Hold ECO on the routed database, on the layout's own extraction
$(FLOW_DIR)/5_1_hold.inputs: $(FLOW_DIR)/5_route.odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) tools/hold_eco.tcl,$(LATE_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/5_1_hold.odb: $(FLOW_DIR)/5_1_hold.inputs
	$(call flow_run,tools/hold_eco.tcl,$@ $(FLOW_DIR)/5_1_hold.def,$(FLOW_DIR)/5_1_hold.log,$(LATE_THREADS))
	@grep -h -E "^(slow|fast|cells|Routed)" $(FLOW_DIR)/reports/hold_eco.txt

# Fill, final views and timing on extracted parasitics
$(FLOW_DIR)/final.inputs: $(FLOW_DIR)/$(FINISH_FROM).odb FORCE
	$(call flow_stamp,$< $(FLOW_COMMON) flow/finish.tcl,$(LATE_THREADS) $(LAYPNR_VERSION))

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/final.inputs
	$(call flow_run,flow/finish.tcl,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v,$(FLOW_DIR)/final.log,$(LATE_THREADS))
	@grep -h -E "^(PASS|FAIL|slow|fast)" $(FLOW_DIR)/reports/final_timing.txt

# GDS
# KLayout merges the final DEF with the kit's cell layouts.
$(FLOW_DIR)/final_gds.inputs: $(FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$< flow/gds.py,$(KLAYOUT_VERSION))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.inputs
	rm -f $@
	@start=$$(date +%s); \
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ > $(FLOW_DIR)/final_gds.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(FLOW_DIR)/final_gds.log; exit 1; }; \
	echo "flow/gds.py: $$(( $$(date +%s) - start )) s, log $(FLOW_DIR)/final_gds.log"
	@test -s $@

# Picture
# laypnr draws nothing, so OpenROAD's viewer renders the DEF off screen.
$(FLOW_DIR)/layout.inputs: $(FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$< flow/settings.tcl flow/picture.tcl,$(OPENROAD_VERSION))

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/layout.inputs
	rm -f $@
	$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit \
	  flow/picture.tcl > $(FLOW_DIR)/layout.log 2>&1 || { tail -n 20 $(FLOW_DIR)/layout.log; exit 1; }
	@test -s $@

# Hand-off views
# RELEASE picks the layout. Release 1.1 is the ECO in build/eco/flow, written to build/views,
# release 1.0 is the main flow's layout, written to build/views_1.0, release 1.2 is the 1.4 GHz
# speed grade in build/s1400/flow, written to build/views_1.2 with its own constraints, and release
# 1.3 is the compact derivative in build/compact/flow, written to build/views_1.3 with its spare
# map, and release 1.4 is the metal-only ECO in build/metal/flow, written to build/views_1.4 with
# the spare map of its used spares, the changed-layer list and release 1.3's scan report (the ECO
# keeps every scan chain); metal_checks.mk writes those two. Release 1.6 is the power recovery with the
# counter repair in build/lowpower/flow, written to build/views_1.6 with its spare map, and its
# abstract must equal release 1.4's. The abstract and each corner's timing model come from sessions of their own, and the
# netlist, parasitics, GDS and constraints are copied beside them, each only when its content
# changed.
RELEASE ?= 1.1
ifeq ($(filter 1.0 1.1 1.2 1.3 1.4 1.6,$(RELEASE)),)
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4 or 1.6, not '$(RELEASE)')
endif
VIEWS_FLOW_DIR ?= $(if $(filter 1.0,$(RELEASE)),$(FLOW_DIR),$(if $(filter 1.2,$(RELEASE)),build/s1400/flow,$(if \
                  $(filter 1.3,$(RELEASE)),build/compact/flow,$(if $(filter 1.4,$(RELEASE)),build/metal/flow,$(if \
                  $(filter 1.6,$(RELEASE)),build/lowpower/flow,build/eco/flow)))))
VIEWS_DIR ?= $(if $(filter 1.1,$(RELEASE)),build/views,build/views_$(RELEASE))
VIEWS_FUNC_SDC := $(if $(filter 1.2,$(RELEASE)),constraints/func_1400.sdc,$(FLOW_SDC))
VIEWS_SHIFT_SDC := $(if $(filter 1.2,$(RELEASE)),constraints/shift_1400.sdc,constraints/shift.sdc)
VIEWS_THREADS ?= 2
VIEWS_FILES := pipal_tja.lef pipal_tja_ss.lib pipal_tja_ff.lib pipal_tja.v pipal_tja.spef pipal_tja.gds \
               pipal_tja_func.sdc pipal_tja_shift.sdc pipal_tja_scan.json $(if $(filter 1.3 1.4 1.6,$(RELEASE)),pipal_tja_spares.csv) \
               $(if $(filter 1.4,$(RELEASE)),pipal_tja_changed_layers.txt)
VIEWS_SCAN_REPORT ?= $(if $(filter 1.4,$(RELEASE)),build/compact/flow,$(VIEWS_FLOW_DIR))/reports/scan_chains.txt
VIEWS_ENV = FLOW_DIR=$(VIEWS_FLOW_DIR) SDC_FILE=$(VIEWS_FUNC_SDC) VIEWS_DIR=$(VIEWS_DIR)

views: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_DIR)/MANIFEST.txt

$(VIEWS_DIR)/run/lef.inputs: $(VIEWS_FLOW_DIR)/final.odb FORCE
	$(call flow_stamp,$< flow/settings.tcl flow/views.tcl,$(VIEWS_THREADS) $(LAYPNR_VERSION))

$(VIEWS_DIR)/pipal_tja.lef: private FLOW_ENV = $(VIEWS_ENV) VIEW=lef
$(VIEWS_DIR)/pipal_tja.lef: $(VIEWS_DIR)/run/lef.inputs
	$(call flow_run,flow/views.tcl,$@,$(VIEWS_DIR)/run/lef.log,$(VIEWS_THREADS))

# The corners' digests come from a pattern rule, so make must be told to keep them.
.PRECIOUS: $(VIEWS_DIR)/run/%.inputs
$(VIEWS_DIR)/run/%.inputs: $(VIEWS_FLOW_DIR)/final.odb FORCE
	$(call flow_stamp,$< $(VIEWS_FLOW_DIR)/final.spef flow/settings.tcl $(VIEWS_FUNC_SDC) /opt/signoff/sdc.tcl flow/views.tcl,$* $(VIEWS_THREADS) $(LAYPNR_VERSION))

$(VIEWS_DIR)/pipal_tja_ss.lib: private FLOW_ENV = $(VIEWS_ENV) VIEW=ss
$(VIEWS_DIR)/pipal_tja_ff.lib: private FLOW_ENV = $(VIEWS_ENV) VIEW=ff
$(VIEWS_DIR)/pipal_tja_%.lib: $(VIEWS_DIR)/run/%.inputs
	$(call flow_run,flow/views.tcl,$@,$(VIEWS_DIR)/run/$*.log,$(VIEWS_THREADS))
	@grep -h "^views $*:" $(VIEWS_DIR)/run/$*.log

define views_copy
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || { cp $(1) $@.new && mv $@.new $@ && echo "$(1) copied to $@"; }
endef

$(VIEWS_DIR)/pipal_tja.v: $(VIEWS_FLOW_DIR)/final.v FORCE
	$(call views_copy,$<)

# The parasitics are written in the same run as the final database.
$(VIEWS_DIR)/pipal_tja.spef: $(VIEWS_FLOW_DIR)/final.odb FORCE
	$(call views_copy,$(VIEWS_FLOW_DIR)/final.spef)

$(VIEWS_DIR)/pipal_tja.gds: $(VIEWS_FLOW_DIR)/final.gds FORCE
	$(call views_copy,$<)

$(VIEWS_DIR)/pipal_tja_func.sdc: $(VIEWS_FUNC_SDC) FORCE
	$(call views_copy,$<)

$(VIEWS_DIR)/pipal_tja_shift.sdc: $(VIEWS_SHIFT_SDC) FORCE
	$(call views_copy,$<)

# Scan description, traced in the routed netlist and checked against the scan report
SCAN_DESCRIPTION_INPUTS = $(VIEWS_FLOW_DIR)/final.v $(VIEWS_SCAN_REPORT) $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC) \
                          scripts/scan_description.py scripts/check_common.py

$(VIEWS_DIR)/run/scan.inputs: $(VIEWS_FLOW_DIR)/final.v FORCE
	$(call flow_stamp,$(SCAN_DESCRIPTION_INPUTS),$(shell python3 --version))

$(VIEWS_DIR)/pipal_tja_scan.json: $(VIEWS_DIR)/run/scan.inputs
	python3 scripts/scan_description.py --netlist $(VIEWS_FLOW_DIR)/final.v --scan-report $(VIEWS_SCAN_REPORT) \
	  --shift-sdc $(VIEWS_SHIFT_SDC) --func-sdc $(VIEWS_FUNC_SDC) --out $@ || { rm -f $@; exit 1; }

# Spare map of a layout with spare cells, written from its final DEF; release 1.4's is in metal_checks.mk
ifneq ($(RELEASE),1.4)
$(VIEWS_DIR)/run/spares.inputs: $(VIEWS_FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$< scripts/spare_map.py,$(shell python3 --version))

$(VIEWS_DIR)/pipal_tja_spares.csv: $(VIEWS_DIR)/run/spares.inputs
	python3 scripts/spare_map.py --def $(VIEWS_FLOW_DIR)/final.def $(if $(filter 1.6,$(RELEASE)),--layout "power recovery with the counter repair (release 1.6)") --out $@ || { rm -f $@; exit 1; }
endif

# Manifest
# It is written on every run, after every other view, so that it names the commit in use.
$(VIEWS_DIR)/MANIFEST.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) FORCE
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --release $(RELEASE) --out $@ $(VIEWS_FILES)

# Views check, and the same check on an abstract with one pin taken out, which must fail on it
VIEWS_CHECK = python3 scripts/check_views.py --views $(VIEWS_DIR) --release $(RELEASE) \
              --def $(VIEWS_FLOW_DIR)/final.def --scan-report $(VIEWS_SCAN_REPORT) \
              $(if $(filter 1.4,$(RELEASE)),--same-lef build/views_1.3/pipal_tja.lef) \
              $(if $(filter 1.6,$(RELEASE)),--same-lef build/views_1.4/pipal_tja.lef)

check-views: views
	$(VIEWS_CHECK) --out $(VIEWS_DIR)/run/check

check-views-fail: views
	@mkdir -p $(VIEWS_DIR)/run/failing
	@awk '$$1 == "PIN" && $$2 == "out_tlast" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "out_tlast" { skip = 0 }' \
	  $(VIEWS_DIR)/pipal_tja.lef > $(VIEWS_DIR)/run/failing/no_out_tlast.lef
	@if $(VIEWS_CHECK) --lef $(VIEWS_DIR)/run/failing/no_out_tlast.lef --out $(VIEWS_DIR)/run/failing \
	     > $(VIEWS_DIR)/run/failing/check.log 2>&1; then \
	  echo "FAIL check-views-fail: the check passed an abstract without out_tlast, log $(VIEWS_DIR)/run/failing/check.log"; exit 1; \
	elif grep -E "^FAIL .*out_tlast" $(VIEWS_DIR)/run/failing/check.log; then \
	  echo "PASS check-views-fail: the check failed on the missing pin"; \
	else \
	  echo "FAIL check-views-fail: no FAIL line names out_tlast, log $(VIEWS_DIR)/run/failing/check.log"; exit 1; \
	fi

# Scan description and manifest on broken copies
# The scan description is written from a scan report with stages 10 and 11 of chain 3 swapped,
# and checked with stage 500 of chain 7 dropped. The manifest is checked with one wrong digest
# (the SS model), without its release line and with the other release named. Each run must fail
# and name what was broken.
define views_expect_fail
	@if $(2) > $(VIEWS_DIR)/run/failing/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed, log $(VIEWS_DIR)/run/failing/$(1).log"; exit 1; \
	elif grep -E "$(3)" $(VIEWS_DIR)/run/failing/$(1).log; then \
	  echo "PASS $(1): failed on the broken item"; \
	else \
	  echo "FAIL $(1): no line matching '$(3)', log $(VIEWS_DIR)/run/failing/$(1).log"; exit 1; \
	fi
endef

check-views-scan-fail: views
	@mkdir -p $(VIEWS_DIR)/run/failing
	@awk '/^chain / { chain = $$2 } chain == 3 && NF == 2 && $$1 == 10 { held = $$2; next } \
	      chain == 3 && NF == 2 && $$1 == 11 { printf "%6d %s\n%6d %s\n", 10, $$2, 11, held; next } { print }' \
	  $(VIEWS_SCAN_REPORT) > $(VIEWS_DIR)/run/failing/scan_chains_swapped.txt
	$(call views_expect_fail,scan_swapped,python3 scripts/scan_description.py --netlist $(VIEWS_FLOW_DIR)/final.v \
	  --scan-report $(VIEWS_DIR)/run/failing/scan_chains_swapped.txt \
	  --out $(VIEWS_DIR)/run/failing/scan_swapped.json,^scan description: chain 3: .* stage 10$$)
	@awk '/^      "chain": 7,$$/ { chain = 1 } chain && /^        \[500, / { chain = 0; next } { print }' \
	  $(VIEWS_DIR)/pipal_tja_scan.json > $(VIEWS_DIR)/run/failing/scan_dropped.json
	$(call views_expect_fail,scan_dropped,$(VIEWS_CHECK) --scan $(VIEWS_DIR)/run/failing/scan_dropped.json \
	  --out $(VIEWS_DIR)/run/failing/scan_dropped,^FAIL scan chain 7\b)

OTHER_RELEASE = $(if $(filter 1.1,$(RELEASE)),1.0,1.1)

check-views-manifest-fail: views
	@mkdir -p $(VIEWS_DIR)/run/failing
	@awk '$$1 == "pipal_tja_ss.lib" { $$3 = ($$3 ~ /^0/ ? "1" : "0") substr($$3, 2) } { print }' \
	  $(VIEWS_DIR)/MANIFEST.txt > $(VIEWS_DIR)/run/failing/manifest_bad_digest.txt
	$(call views_expect_fail,manifest_bad_digest,$(VIEWS_CHECK) \
	  --manifest $(VIEWS_DIR)/run/failing/manifest_bad_digest.txt \
	  --out $(VIEWS_DIR)/run/failing/manifest_bad_digest,^FAIL manifest pipal_tja_ss.lib)
	@awk '$$1 != "release"' $(VIEWS_DIR)/MANIFEST.txt > $(VIEWS_DIR)/run/failing/manifest_no_release.txt
	$(call views_expect_fail,manifest_no_release,$(VIEWS_CHECK) \
	  --manifest $(VIEWS_DIR)/run/failing/manifest_no_release.txt \
	  --out $(VIEWS_DIR)/run/failing/manifest_no_release,^FAIL manifest release)
	@awk '$$1 == "release" { $$0 = "release  $(OTHER_RELEASE)" } { print }' \
	  $(VIEWS_DIR)/MANIFEST.txt > $(VIEWS_DIR)/run/failing/manifest_other_release.txt
	$(call views_expect_fail,manifest_other_release,$(VIEWS_CHECK) \
	  --manifest $(VIEWS_DIR)/run/failing/manifest_other_release.txt \
	  --out $(VIEWS_DIR)/run/failing/manifest_other_release,^FAIL manifest release .*$(OTHER_RELEASE))

# Floorplan check, on the floorplan and on the placed design
check-floorplan: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/3_place.odb
	@status=0; \
	for def in $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/3_place.def; do \
	  $(FLOW_ENV) CHECK_DEF=$$def laypnr -threads $(FLOW_THREADS) -no_splash -exit scripts/check_floorplan.tcl \
	    > $$def.check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|N/A|INFO|check)" $$def.check.log; \
	done; \
	exit $$status

FORCE:

# Pin order check on a bad input: two west pins of a layout from a pin table trade places
check-floorplan-order-fail: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/check_fail
	@python3 -c 'import re,sys; t=open(sys.argv[1]).read(); \
	  find=lambda name: re.search(r"- %s [^;]*?(?:PLACED|FIXED) \( (\d+ \d+)" % re.escape(name), t); \
	  a=find("in_tdata[41]").group(1); b=find("in_tdata[67]").group(1); m=find("in_tdata[41]"); \
	  t=t[:m.start(1)]+b+t[m.end(1):]; m=find("in_tdata[67]"); t=t[:m.start(1)]+a+t[m.end(1):]; \
	  open(sys.argv[2],"w").write(t)' $(FLOW_DIR)/3_place.def $(FLOW_DIR)/check_fail/pins_swapped.def
	@if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/check_fail/pins_swapped.def laypnr -threads $(FLOW_THREADS) -no_splash -exit \
	     scripts/check_floorplan.tcl > $(FLOW_DIR)/check_fail/order.log 2>&1; then \
	  echo "FAIL check-floorplan-order-fail: the check passed a DEF with in_tdata[41] and in_tdata[67] swapped"; exit 1; \
	elif grep -E "^FAIL +pin order" $(FLOW_DIR)/check_fail/order.log; then \
	  echo "PASS check-floorplan-order-fail: the swapped pins were caught"; \
	else \
	  echo "FAIL check-floorplan-order-fail: the check failed without naming the pin order, log $(FLOW_DIR)/check_fail/order.log"; exit 1; \
	fi

# Floorplan check of a routed layout, and on a bad input: the first M7 wire of the final DEF's
# nets moved to M8, which the layer item must catch
check-floorplan-routed: $(FLOW_DIR)/final.odb
	@$(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/final.def laypnr -threads $(FLOW_THREADS) -no_splash -exit \
	  scripts/check_floorplan.tcl > $(FLOW_DIR)/final.def.check.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|N/A|INFO|check)" $(FLOW_DIR)/final.def.check.log; exit $$status

check-floorplan-layer-fail: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/check_fail
	@python3 -c 'import sys; t=open(sys.argv[1]).read(); i=t.index("\nNETS "); j=t.index(" M7 ", i); \
	  open(sys.argv[2], "w").write(t[:j] + " M8 " + t[j + 4:])' $(FLOW_DIR)/final.def $(FLOW_DIR)/check_fail/wire_on_m8.def
	@if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/check_fail/wire_on_m8.def laypnr -threads $(FLOW_THREADS) -no_splash -exit \
	     scripts/check_floorplan.tcl > $(FLOW_DIR)/check_fail/layer.log 2>&1; then \
	  echo "FAIL check-floorplan-layer-fail: the check passed a DEF with a wire on M8"; exit 1; \
	elif grep -E "^FAIL +signal layers" $(FLOW_DIR)/check_fail/layer.log; then \
	  echo "PASS check-floorplan-layer-fail: the wire on M8 was caught"; \
	else \
	  echo "FAIL check-floorplan-layer-fail: the check failed without naming the layers, log $(FLOW_DIR)/check_fail/layer.log"; exit 1; \
	fi

# Floorplan check on a bad input: one ingress pin moved off the west edge
check-floorplan-fail: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(FLOW_DIR)/check_fail
	@awk '/^    - in_tdata\[5\] / { moving = 1 } moving && /PLACED/ { sub(/\( [0-9]+ /, "( 180970 "); moving = 0 } { print }' \
	  $(FLOW_DIR)/3_place.def > $(FLOW_DIR)/check_fail/pin_moved.def
	@if $(FLOW_ENV) CHECK_DEF=$(FLOW_DIR)/check_fail/pin_moved.def laypnr -threads $(FLOW_THREADS) -no_splash -exit \
	     scripts/check_floorplan.tcl > $(FLOW_DIR)/check_fail/check.log 2>&1; then \
	  echo "FAIL check-floorplan-fail: the check passed a DEF with in_tdata[5] off the west edge"; exit 1; \
	elif grep -E "^FAIL +pins west" $(FLOW_DIR)/check_fail/check.log; then \
	  echo "PASS check-floorplan-fail: the moved pin was caught"; \
	else \
	  echo "FAIL check-floorplan-fail: the check failed without naming the west pins, log $(FLOW_DIR)/check_fail/check.log"; exit 1; \
	fi
