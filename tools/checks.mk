# Project checks on netlists and layouts, run by Poppy (through simulate.sh) and laypnr; included by
# the top Makefile or used alone with make -f

FLOW_DIR ?= build/flow
CHECKS_DIR ?= $(FLOW_DIR)/checks
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 3600
CHECK_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/3_place.v)
CHECK_DB ?=
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt

# The simulator takes one thread to run and two to build, which keeps both within CHECK_THREADS.
CHECK_SIMULATOR = SIMULATOR="sh tools/simulate.sh" SIM_THREADS=1 SIM_BUILD_THREADS=2
CHECK_LAYPNR = timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -no_splash -exit

.PHONY: scan-shift scan-gate-enable scan-gate-enable-fail reset-state clock-figures fixed-paths \
  check-scripts-fail bench-checks bench-checks-fail

# Netlist checks
scan-shift:
	$(CHECK_SIMULATOR) scripts/scan_shift --netlist $(CHECK_NETLIST) --scan-report $(SCAN_REPORT) \
	  --out $(CHECKS_DIR)/scan_shift --timeout $(CHECK_TIMEOUT)

# Clock gate test enables alone, without the simulator or the scan report
scan-gate-enable:
	python3 scripts/scan_shift --gates-only --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_gate_enable

# The same item on a copy with SE of the first clock gate on scan_en tied to 1'b0. The check must
# fail and name that gate.
GATE_FAIL_DIR = $(CHECKS_DIR)/scan_gate_fail

scan-gate-enable-fail:
	@mkdir -p $(GATE_FAIL_DIR)
	@python3 -c 'import sys; sys.path.insert(0, "scripts"); import check_common as common; \
	  netlist = common.Netlist(sys.argv[1]); drivers = netlist.drivers(common.cell_outputs(netlist.masters())); \
	  gate = next(instance for instance in netlist.instances.values() if common.CLOCK_GATE.match(instance.master) \
	    for found, _, inverters in [common.buffer_tree_source(netlist, drivers, instance.pins.get("SE"))] \
	    if found == ("port", "scan_en") and len(inverters) % 2 == 0); \
	  open(sys.argv[2], "w").write(netlist.with_pin(gate.name, "SE", "1'\''b0")); print(gate.name)' \
	  $(CHECK_NETLIST) $(GATE_FAIL_DIR)/netlist.v > $(GATE_FAIL_DIR)/gate.txt || \
	  { echo "FAIL scan-gate-enable-fail: no copy written from $(CHECK_NETLIST)"; exit 1; }
	@gate=$$(cat $(GATE_FAIL_DIR)/gate.txt); \
	if python3 scripts/scan_shift --gates-only --netlist $(GATE_FAIL_DIR)/netlist.v --out $(GATE_FAIL_DIR) \
	     > $(GATE_FAIL_DIR)/check.log 2>&1; then \
	  echo "FAIL scan-gate-enable-fail: the check passed SE of $$gate tied to 1'b0, log $(GATE_FAIL_DIR)/check.log"; exit 1; \
	elif grep -E "^FAIL " $(GATE_FAIL_DIR)/check.log | grep -F -- "$$gate SE"; then \
	  echo "PASS scan-gate-enable-fail: the check failed on $$gate with SE tied to 1'b0"; \
	else \
	  echo "FAIL scan-gate-enable-fail: no FAIL line names $$gate, log $(GATE_FAIL_DIR)/check.log"; exit 1; \
	fi

CHECK_DESIGN ?= design.json

reset-state:
	$(CHECK_SIMULATOR) scripts/reset_state --netlist $(CHECK_NETLIST) --design $(CHECK_DESIGN) \
	  --out $(CHECKS_DIR)/reset_state --timeout $(CHECK_TIMEOUT)

# Bench runs with the checkers bound into the RTL
BENCH_CHECKS_DIR ?= build/checks/bench

bench-checks:
	$(CHECK_SIMULATOR) scripts/bench_checks --out $(BENCH_CHECKS_DIR)

# Bench checks of the 1.1 revision
# The patched copy of the sources is made by scripts/eco_source.py and not by a rule here.
ECO_SRC ?= build/eco/src
ECO_BENCH_DIR ?= build/checks/eco_bench
ECO_PATCH ?= eco/ring_period_revision.patch

define need_eco_source
	@test -f $(ECO_SRC)/design.json || { echo "FAIL $(1): no $(ECO_SRC)/design.json, made by" \
	  "python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCH)"; exit 1; }
endef

.PHONY: eco-bench-checks
eco-bench-checks:
	$(call need_eco_source,eco-bench-checks)
	$(CHECK_SIMULATOR) scripts/bench_checks --design $(ECO_SRC)/design.json --out $(ECO_BENCH_DIR)

# Layout checks
# One laypnr run a check, its log beside the report. A run that stops before its summary line
# (a crash or the time-out, exit 124) still prints a FAIL line.
define check_layout
	@mkdir -p $(2)
	@CHECK_DB=$(3) CHECK_OUT=$(2) CHECK_EXTRA_SDC=$(4) $(CHECK_LAYPNR) scripts/$(1).tcl > $(2)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL|INFO) " $(2)/run.log; \
	if [ $$status -ne 0 ] && ! grep -q -E "^(PASS|FAIL) $(1):" $(2)/run.log; then \
	  echo "FAIL $(1): laypnr stopped with exit $$status, log $(2)/run.log"; tail -n 5 $(2)/run.log; \
	fi; \
	exit $$status
endef

clock-figures:
	$(call check_layout,clock_figures,$(CHECKS_DIR)/clock_figures,$(CHECK_DB))

fixed-paths:
	$(call check_layout,fixed_paths,$(CHECKS_DIR)/fixed_paths,$(CHECK_DB))

# Clock tree trace, a report that fails only when it cannot run
clock-trace:
	$(call check_layout,clock_trace,$(CHECKS_DIR)/clock_trace,$(CHECK_DB))

# Worst hold endpoints at FF, one run a mode, with FF alone loaded
hold-endpoints:
	@status=0; \
	for mode in func shift; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk hold-endpoints-mode HOLD_MODE=$$mode || status=1; \
	done; \
	exit $$status

.PHONY: clock-trace hold-endpoints hold-endpoints-mode hold-endpoints-extra
hold-endpoints-mode: export HOLD_MODE := $(HOLD_MODE)
hold-endpoints-extra: export HOLD_MODE := func
hold-endpoints-mode:
	$(call check_layout,hold_endpoints,$(CHECKS_DIR)/hold_endpoints_$(HOLD_MODE),$(CHECK_DB))

# Failing demonstrations
# Each check runs on a broken input and must fail on the item that the break touches. A
# demonstration passes only when its check exits non-zero and prints the expected FAIL line.
FAILING_DIR := $(CHECKS_DIR)/failing

define expect_fail
	@mkdir -p $(FAILING_DIR)
	@echo "== $(1): $(2)"
	@if $(4) > $(FAILING_DIR)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the check passed, log $(FAILING_DIR)/$(1).log"; exit 1; \
	elif grep -E "$(3)" $(FAILING_DIR)/$(1).log; then \
	  echo "PASS $(1): failed as expected"; \
	else \
	  echo "FAIL $(1): no line matching '$(3)', log $(FAILING_DIR)/$(1).log"; exit 1; \
	fi
endef

check-scripts-fail:
	$(call expect_fail,scan_shift_broken,SI of the middle stage of chain 3 tied two stages back,^FAIL chain 3 core_clk,\
	  $(CHECK_SIMULATOR) scripts/scan_shift --netlist $(CHECK_NETLIST) --scan-report $(SCAN_REPORT) \
	  --break-chain 3 --out $(FAILING_DIR)/scan_shift_broken --timeout $(CHECK_TIMEOUT))
	$(call expect_fail,reset_state_cut,core reset pin cut from its synchroniser in a netlist copy,^FAIL netlist in_tready,\
	  $(CHECK_SIMULATOR) scripts/reset_state --netlist $(CHECK_NETLIST) --cut-reset \
	  --out $(FAILING_DIR)/reset_state_cut --timeout $(CHECK_TIMEOUT))
	$(call expect_fail,clock_figures_no_tree,placed database without a clock tree,^FAIL clock tree,\
	  $(MAKE) --no-print-directory -f tools/checks.mk clock-figures CHECK_DB=$(FLOW_DIR)/3_place.odb \
	  CHECKS_DIR=$(FAILING_DIR))
	$(call expect_fail,fixed_paths_exceptions,a multicycle and a max delay on the fixed paths,^FAIL (key broadcast|stall enables) exceptions,\
	  $(MAKE) --no-print-directory -f tools/checks.mk fixed-paths-exceptions CHECKS_DIR=$(FAILING_DIR))
	$(call expect_fail,hold_uncertainty,eight more ps of hold uncertainty on core_clk,^FAIL hold FF func,\
	  $(MAKE) --no-print-directory -f tools/checks.mk hold-endpoints-extra CHECKS_DIR=$(FAILING_DIR))

.PHONY: fixed-paths-exceptions
fixed-paths-exceptions:
	$(call check_layout,fixed_paths,$(CHECKS_DIR)/fixed_paths_exceptions,$(CHECK_DB),tests/cases/fixed_paths_exceptions.sdc)

bench-checks-fail: FAILING_DIR := $(BENCH_CHECKS_DIR)/failing
bench-checks-fail:
	$(call expect_fail,merge_stamp_every_key,stamp counter stepping on keys without a match,^FAIL test=two_row .*merge order,\
	  $(CHECK_SIMULATOR) scripts/bench_checks --fault rtl/tja_merge.sv=tests/cases/merge_stamp_every_key.sed \
	  --only test=two_row --out $(FAILING_DIR)/merge_stamp_every_key)

hold-endpoints-extra:
	$(call check_layout,hold_endpoints,$(CHECKS_DIR)/hold_endpoints_extra,$(CHECK_DB),tests/cases/hold_uncertainty.sdc)

# Slow ring clock study
# The 1.0 reset flag lasts 31 core cycles, which a ring_clk of 40 ns never sees and one of 16 ns
# misses at some reset placements. The 1.0 bench and RTL must fail at 40 ns, the 1.1 bench
# (given the 1.0 revision byte) on the 1.0 RTL must lose the counter copies at 40 ns at every
# placement and at 16 ns at the placements below, and the 1.1 bench on the 1.1 RTL must pass
# every run. Every part runs, and each prints one line a run and its verdict.
RING_PERIOD_DIR ?= build/checks/ring_period
RING_PLACEMENTS := 0 1 2 3 4 5 6 7
RING_LOST_PLACEMENTS := 0 7
RING_LOST := counter copies lost
comma := ,

define ring_period_part
	@mkdir -p $(RING_PERIOD_DIR)/$(1)
	@echo "== $(1): $(2)"
	@$(CHECK_SIMULATOR) scripts/bench_checks --out $(RING_PERIOD_DIR)/$(1) $(3) > $(RING_PERIOD_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL) " $(RING_PERIOD_DIR)/$(1)/run.log; \
	if [ $$status -ne 0 ] && ! grep -q -E "^FAIL bench_checks:" $(RING_PERIOD_DIR)/$(1)/run.log; then \
	  echo "FAIL $(1): bench_checks stopped with exit $$status, log $(RING_PERIOD_DIR)/$(1)/run.log"; \
	  tail -n 5 $(RING_PERIOD_DIR)/$(1)/run.log; \
	fi; \
	exit $$status
endef

.PHONY: ring-period-fault ring-period-1.0 ring-period-1.0-revision ring-period-1.1 ring-period-fault-fail
ring-period-fault:
	@status=0; \
	for part in 1.0 1.0-revision 1.1; do \
	  $(MAKE) --no-print-directory -f tools/checks.mk ring-period-$$part || status=1; \
	done; \
	exit $$status

ring-period-1.0:
	$(call ring_period_part,bench_1.0,1.0 bench on the 1.0 RTL,\
	  --run "+test=core_reset +ring_period_ns=40" --expect "test=core_reset$(comma)ring_period_ns=40=BENCH FAIL")

ring-period-1.0-revision:
	$(call need_eco_source,ring-period-1.0-revision)
	$(call ring_period_part,bench_1.1_rtl_1.0,1.1 bench with revision 1 on the 1.0 RTL,\
	  --design $(ECO_SRC)/design.json --rtl-from design.json \
	  --run "+test=core_reset +revision=1 +ring_period_ns=40" \
	  $(foreach k,$(RING_PLACEMENTS),--run "+test=core_reset +revision=1 +ring_period_ns=40 +reset_placement=$(k)") \
	  $(foreach k,$(RING_PLACEMENTS),--run "+test=core_reset +revision=1 +ring_period_ns=16 +reset_placement=$(k)") \
	  --expect "test=core_reset$(comma)revision=1$(comma)ring_period_ns=40=$(RING_LOST)" \
	  $(foreach k,$(RING_PLACEMENTS),\
	    --expect "test=core_reset$(comma)revision=1$(comma)ring_period_ns=40$(comma)reset_placement=$(k)=$(RING_LOST)") \
	  $(foreach k,$(RING_LOST_PLACEMENTS),\
	    --expect "test=core_reset$(comma)revision=1$(comma)ring_period_ns=16$(comma)reset_placement=$(k)=$(RING_LOST)"))

ring-period-1.1:
	$(call need_eco_source,ring-period-1.1)
	$(call ring_period_part,bench_1.1,1.1 bench on the 1.1 RTL,--design $(ECO_SRC)/design.json \
	  $(foreach period,4 12 16 40,--run "+test=core_reset +ring_period_ns=$(period)") \
	  $(foreach k,$(RING_PLACEMENTS),--run "+test=core_reset +ring_period_ns=16 +reset_placement=$(k)"))

# A failure expected from a run that passes must fail the study
ring-period-fault-fail: FAILING_DIR := $(RING_PERIOD_DIR)/failing
ring-period-fault-fail:
	$(call need_eco_source,ring-period-fault-fail)
	$(call expect_fail,lost_on_1.1,counter copies expected lost on the 1.1 RTL at 16 ns placement 0,^FAIL test=core_reset$(comma)ring_period_ns=16$(comma)reset_placement=0 +passed$(comma) expected,\
	  $(CHECK_SIMULATOR) scripts/bench_checks --design $(ECO_SRC)/design.json \
	  --run "+test=core_reset +ring_period_ns=16 +reset_placement=0" \
	  --expect "test=core_reset$(comma)ring_period_ns=16$(comma)reset_placement=0=$(RING_LOST)" \
	  --out $(FAILING_DIR)/lost_on_1.1)
