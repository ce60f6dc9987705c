# Synthesis and equivalence check, included by the top Makefile

# The including Makefile keeps its own default goal.
synth_mk_default_goal := $(.DEFAULT_GOAL)

# Empty: the top module's own GRID_ROWS, the frozen size
GRID_ROWS ?=
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC ?= constraints/func.sdc
# Settings of a derivative that the script reads last before synthesis (the power settings of
# releases 1.5 and 1.6); empty for releases 1.0 to 1.4
SYNTH_SETTINGS ?=
SYNTH_NETLIST := $(SYNTH_DIR)/pipal_tja.v

EQUIV_NETLIST ?= $(FLOW_DIR)/3_place.v
EQUIV_DIR ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
                 $(ASAP7_LIB_DIR)/fakeram7_256x32.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
comma := ,
EQUIV_LIBERTY_LIST = $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))

.PHONY: synth synth-count equiv FORCE

# Each stage keeps a digest of its inputs beside its output. The digest file is rewritten only when
# the digest changes, so a stage reruns on new content and never on a new date alone.
define refresh_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call refresh_digest,$(RTL_FILES) tools/synth.tcl $(SYNTH_SETTINGS) $(SYNTH_SDC) /opt/signoff/sdc.tcl,GRID_ROWS=$(GRID_ROWS) $(shell gatesyn --version))

# The old netlist stays in place while the new one is built, because the layout may be reading it.
# A failed run removes it, so that the next make tries again.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	GRID_ROWS=$(GRID_ROWS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SETTINGS=$(SYNTH_SETTINGS) \
	  gatesyn tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth-count: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/results.txt
	@awk '$$3 ~ /_ASAP7_75t_/ { flavour = $$3; sub(/.*_/, "", flavour); cells[flavour] += $$1; total += $$1 } \
	      END { for (name in cells) printf "%-3s %7d cells %5.1f%%\n", name, cells[name], 100 * cells[name] / total }' \
	  $(SYNTH_DIR)/cells.txt | sort

# Equivalence check
# The check refuses paths through links and inputs in its own folder, so it runs in the real
# folder with everything it reads copied into in/ below it.
equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@test -f $(EQUIV_NETLIST) || { echo "$(EQUIV_NETLIST) is missing"; exit 1; }
	$(call refresh_digest,$(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.yaml.in tools/synth.mk,GRID_ROWS=$(GRID_ROWS) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(shell eqcheck --version))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	rm -rf $@ $(EQUIV_DIR)/in $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top pipal_tja $(addprefix --lib ,$(EQUIV_LIBERTY)) $(if $(GRID_ROWS),-G GRID_ROWS=$(GRID_ROWS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0777 -pe 's/(module\s+pipal_tja\s*\([^;]*?)\s*,\s*scan_out\s*\)/$$1)/ or die "scan_out is not the last port\n"; \
	               s/\boutput(\s+\[15:0\]\s*)scan_out\s*;/wire$$1scan_out;/ or die "scan_out is no output\n"' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -n 1 eqcheck.out; exit $$status
	touch $@

FORCE:

.DEFAULT_GOAL := $(synth_mk_default_goal)
