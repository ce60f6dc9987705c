# Checks of release 1.4 against release 1.3 and the change list; included by the top Makefile
# after metal.mk and metal_bench.mk.
#
# The change list check reads only committed files and runs in CI. The spare map and GDS checks
# read the layouts of both releases.

METAL_SPARE_MAP := doc/spare_map_1.4.csv
METAL_CHECK_DIR := $(METAL_DIR)/check_fail
METAL_MAP_ARGS = --def $(METAL_FLOW_DIR)/final.def --start-def $(COMPACT_FLOW_DIR)/final.def --changes $(METAL_CHANGES)
METAL_LAYERS := $(METAL_DIR)/changed_layers.txt
CHANGE_LIST_ARGS = --spare-map $(COMPACT_SPARE_MAP) --used-map $(METAL_SPARE_MAP)
CHANGE_CASES := $(sort $(wildcard tests/cases/changes_*.csv))

# The GDS comparison imports KLayout's Python module, which the platform's interpreter carries.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: metal-spare-map metal-spare-map-check metal-spare-map-fail change-list-check change-list-fail \
  gds-layers gds-layers-fail

# Spare map of release 1.4: written from its final DEF into the committed file, and checked
# against it, release 1.3's final DEF and the change list
metal-spare-map: metal $(COMPACT_FLOW_DIR)/final.def
	python3 scripts/spare_map.py $(METAL_MAP_ARGS) --out $(METAL_SPARE_MAP)

metal-spare-map-check: metal $(COMPACT_FLOW_DIR)/final.def
	python3 scripts/spare_map.py $(METAL_MAP_ARGS) --check $(METAL_SPARE_MAP)

# The check must fail on two copies of release 1.4's DEF: one with input B of a used spare
# taken off its net, one with input A of _44551_ moved from net _00001_ to net _00002_.
metal-spare-map-fail: metal $(COMPACT_FLOW_DIR)/final.def
	@mkdir -p $(METAL_CHECK_DIR)
	@python3 -c 'import re,sys; t=open(sys.argv[1]).read(); \
	  opened,cut=re.subn(r"\( spare_c5r3_nand2x1_1 B \) ?", "", t); \
	  moved,taken=re.subn(r"(\n +- _00001_ [^;]*?)\( _44551_ A \) ?", r"\1", t); \
	  moved,given=re.subn(r"(\n +- _00002_ )", r"\1( _44551_ A ) ", moved); \
	  (cut, taken, given) == (1, 1, 1) or sys.exit("copies not made: %d, %d and %d matches" % (cut, taken, given)); \
	  open(sys.argv[2], "w").write(opened); open(sys.argv[3], "w").write(moved)' \
	  $(METAL_FLOW_DIR)/final.def $(METAL_CHECK_DIR)/open_input.def $(METAL_CHECK_DIR)/moved_pin.def
	@status=0; \
	if python3 scripts/spare_map.py $(subst $(METAL_FLOW_DIR)/final.def,$(METAL_CHECK_DIR)/open_input.def,$(METAL_MAP_ARGS)) \
	     --check $(METAL_SPARE_MAP) > $(METAL_CHECK_DIR)/open_input.log 2>&1; then \
	  echo "FAIL metal-spare-map-fail: the check passed a DEF with spare_c5r3_nand2x1_1/B open"; status=1; \
	elif grep -E "^FAIL spare inputs +.*spare_c5r3_nand2x1_1/B has no net" $(METAL_CHECK_DIR)/open_input.log; then \
	  echo "PASS metal-spare-map-fail: the open spare input was caught"; \
	else \
	  echo "FAIL metal-spare-map-fail: no FAIL line on the open input, log $(METAL_CHECK_DIR)/open_input.log"; status=1; \
	fi; \
	if python3 scripts/spare_map.py $(subst $(METAL_FLOW_DIR)/final.def,$(METAL_CHECK_DIR)/moved_pin.def,$(METAL_MAP_ARGS)) \
	     --check $(METAL_SPARE_MAP) > $(METAL_CHECK_DIR)/moved_pin.log 2>&1; then \
	  echo "FAIL metal-spare-map-fail: the check passed a DEF with _44551_/A moved"; status=1; \
	elif grep -E "^FAIL other pins +.*_44551_/A from '_00001_' to '_00002_'" $(METAL_CHECK_DIR)/moved_pin.log; then \
	  echo "PASS metal-spare-map-fail: the moved pin was caught"; \
	else \
	  echo "FAIL metal-spare-map-fail: no FAIL line on the moved pin, log $(METAL_CHECK_DIR)/moved_pin.log"; status=1; \
	fi; \
	exit $$status

# The change list against the committed spare maps, without a layout
change-list-check:
	python3 scripts/change_list.py --changes $(METAL_CHANGES) $(CHANGE_LIST_ARGS)

# Every bad change list in tests/cases must fail, on the check that its "Fails on:" line names.
change-list-fail:
	@mkdir -p $(METAL_CHECK_DIR)
	@test -n "$(CHANGE_CASES)" || { echo "FAIL change-list-fail: no tests/cases/changes_*.csv"; exit 1; }
	@status=0; \
	for case in $(CHANGE_CASES); do \
	  name=$$(basename $$case .csv); log=$(METAL_CHECK_DIR)/$$name.log; \
	  label=$$(sed -n 's/^# Fails on: //p' $$case); \
	  if [ -z "$$label" ]; then \
	    echo "FAIL change-list-fail: $$case has no 'Fails on:' line"; status=1; \
	  elif python3 scripts/change_list.py --changes $$case $(CHANGE_LIST_ARGS) > $$log 2>&1; then \
	    echo "FAIL change-list-fail: $$name passed"; status=1; \
	  elif grep -E "^FAIL $$label +[^ ]" $$log; then \
	    echo "PASS change-list-fail: $$name caught"; \
	  else \
	    echo "FAIL change-list-fail: $$name failed without a FAIL line on $$label, log $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Layer by layer comparison of the two releases' GDS, and the list of changed layers
gds-layers: metal-gds $(COMPACT_FLOW_DIR)/final.gds
	$(GDS_PYTHON) scripts/gds_layers.py --before $(COMPACT_FLOW_DIR)/final.gds --after $(METAL_FLOW_DIR)/final.gds \
	  --out runs/metal_layers.txt --layers $(METAL_LAYERS)

# The comparison must fail on a copy of release 1.4's GDS with one INVx1 placement moved east
# by one site (0.054 um).
gds-layers-fail: metal-gds $(COMPACT_FLOW_DIR)/final.gds
	@mkdir -p $(METAL_CHECK_DIR)
	@$(GDS_PYTHON) -c 'import sys, klayout.db as db; layout=db.Layout(); layout.read(sys.argv[1]); \
	  top=layout.top_cell(); \
	  cells=sorted((i for i in top.each_inst() if layout.cell(i.cell_index).name == "INVx1_ASAP7_75t_R"), \
	               key=lambda i: (i.trans.disp.x, i.trans.disp.y)); \
	  cells or sys.exit("no INVx1_ASAP7_75t_R placement in " + sys.argv[1]); \
	  inst=cells[0]; x, y = inst.trans.disp.x, inst.trans.disp.y; inst.transform(db.Trans(round(0.054 / layout.dbu), 0)); \
	  print("moved INVx1_ASAP7_75t_R at (%.3f, %.3f) um east by 0.054 um" % (x * layout.dbu, y * layout.dbu)); \
	  layout.write(sys.argv[2])' \
	  $(METAL_FLOW_DIR)/final.gds $(METAL_CHECK_DIR)/moved_cell.gds
	@if $(GDS_PYTHON) scripts/gds_layers.py --before $(COMPACT_FLOW_DIR)/final.gds --after $(METAL_CHECK_DIR)/moved_cell.gds \
	     --out $(METAL_CHECK_DIR)/gds_layers.txt --layers $(METAL_CHECK_DIR)/changed_layers.txt \
	     > $(METAL_CHECK_DIR)/gds_layers.log 2>&1; then \
	  echo "FAIL gds-layers-fail: the comparison passed a GDS with a moved cell"; exit 1; \
	elif grep -E "^FAIL cell references +.*INVx1_ASAP7_75t_R" $(METAL_CHECK_DIR)/gds_layers.log; then \
	  echo "PASS gds-layers-fail: the moved cell was caught"; \
	else \
	  echo "FAIL gds-layers-fail: no FAIL line on the cell references, log $(METAL_CHECK_DIR)/gds_layers.log"; exit 1; \
	fi

# Release 1.4's views that the generic rules do not write: the spare map with the used spares,
# from both releases' DEFs and the change list, and the changed-layer list of the GDS comparison.
# The views check compares release 1.4's abstract with release 1.3's, which must be written first.
ifeq ($(RELEASE),1.4)
$(VIEWS_DIR)/run/spares.inputs: $(METAL_FLOW_DIR)/final.def $(COMPACT_FLOW_DIR)/final.def FORCE
	$(call flow_stamp,$(METAL_FLOW_DIR)/final.def $(COMPACT_FLOW_DIR)/final.def $(METAL_CHANGES) scripts/spare_map.py,$(shell python3 --version))

$(VIEWS_DIR)/pipal_tja_spares.csv: $(VIEWS_DIR)/run/spares.inputs
	python3 scripts/spare_map.py $(METAL_MAP_ARGS) --out $@ || { rm -f $@; exit 1; }

$(METAL_LAYERS): $(METAL_FLOW_DIR)/final.gds $(COMPACT_FLOW_DIR)/final.gds
	@$(MAKE) --no-print-directory gds-layers

$(VIEWS_DIR)/pipal_tja_changed_layers.txt: $(METAL_LAYERS) FORCE
	$(call views_copy,$<)

check-views check-views-fail check-views-scan-fail check-views-manifest-fail check-views-lef-fail: \
  build/views_1.3/pipal_tja.lef
build/views_1.3/pipal_tja.lef: compact-gds
	@$(MAKE) --no-print-directory views RELEASE=1.3

# The abstract comparison must fail on the abstract without out_tlast that check-views-fail writes
.PHONY: check-views-lef-fail
check-views-lef-fail: check-views-fail
	$(call views_expect_fail,lef_against_1.3,$(VIEWS_CHECK) --lef $(VIEWS_DIR)/run/failing/no_out_tlast.lef \
	  --out $(VIEWS_DIR)/run/failing/lef_against_1.3,^FAIL LEF against earlier)
endif
