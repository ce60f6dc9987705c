# The 1.4 GHz speed grade of release 1.1, synthesized by gatesyn and laid out by laypnr with the
# main flow's rules; included by the top Makefile after flow.mk and eco.mk.
#
# Its source is the patched copy that eco.mk makes under build/eco/src. It is synthesized with the
# same script at its own constraints, and laid out in its own folder by the stages of flow.mk,
# called again with its netlist, constraints and settings. The floorplan keeps the outline and the
# signal pins of release 1.1's final DEF, which the speed grade's locked limits hold it to.

S1400_DIR ?= build/s1400
S1400_PERIOD_NS := 0.714285
S1400_SDC := constraints/func_1400.sdc
S1400_SHIFT_SDC := constraints/shift_1400.sdc
S1400_SETTINGS := flow/speed_1400.tcl
S1400_SYNTH_DIR := $(S1400_DIR)/synth
S1400_NETLIST := $(S1400_SYNTH_DIR)/pipal_tja.v
S1400_FLOW_DIR ?= $(S1400_DIR)/flow
S1400_DESIGN := $(S1400_DIR)/design.json
S1400_FROZEN_DEF := $(ECO_FLOW_DIR)/final.def

S1400_FLOW_VARS = FLOW_DIR=$(S1400_FLOW_DIR) FLOW_NETLIST=$(S1400_NETLIST) FLOW_SDC=$(S1400_SDC) \
                  FLOW_SETTINGS_EXTRA=$(S1400_SETTINGS) FROZEN_DEF=$(S1400_FROZEN_DEF)

.PHONY: s1400-design s1400-synth s1400-floorplan s1400-place s1400-cts s1400-route s1400-finish s1400-gds \
  s1400-picture s1400-synth-count

# Design description: the patched one, with core_clk and every bench run at the grade's period
$(S1400_DIR)/design.inputs: $(ECO_SRC)/design.json FORCE
	$(call flow_stamp,$(ECO_SRC)/design.json $(S1400_SDC) scripts/speed_grade_design.py,$(S1400_PERIOD_NS))

$(S1400_DESIGN): $(S1400_DIR)/design.inputs
	python3 scripts/speed_grade_design.py --design $(ECO_SRC)/design.json --period-ns $(S1400_PERIOD_NS) \
	  --sdc $(S1400_SDC) --out $@

s1400-design: $(S1400_DESIGN)

# Synthesis of the patched copy at the grade's constraints
s1400-synth: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(S1400_SYNTH_DIR) SYNTH_SDC=$(S1400_SDC) \
	  RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

s1400-synth-count: s1400-synth
	@$(MAKE) --no-print-directory synth-count SYNTH_DIR=$(S1400_SYNTH_DIR) SYNTH_SDC=$(S1400_SDC) \
	  RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

# Layout stages, each after the synthesis and, for the floorplan, release 1.1's final DEF
s1400-floorplan s1400-place s1400-cts s1400-route s1400-finish s1400-gds s1400-picture: s1400-synth $(S1400_FROZEN_DEF)
	@$(MAKE) --no-print-directory $(patsubst s1400-%,%,$(subst s1400-picture,s1400-layout-picture,$@)) $(S1400_FLOW_VARS)
