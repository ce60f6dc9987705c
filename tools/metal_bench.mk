# Release 1.4 bench: sign-off's bench, the bench checks, the ANY fault study and the mutants of the
# changed lines, all on the twice-patched copy; included by the top Makefile after metal.mk

METAL_CONFIG ?= signoff/pipal_tja_metal.toml
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_BENCH_DIR ?= build/checks/metal_bench
ANY_FAULT_DIR ?= build/checks/any_fault
ANY_MUTANT_DIR ?= build/checks/any_mutants

.PHONY: metal-bench metal-bench-checks any-fault-rtl any-fault-rtl-1.1 any-fault-rtl-1.4 any-fault-rtl-fail \
  any-mutants

# The copies come from metal.mk and eco.mk; a target still stops on a missing one
metal-bench metal-bench-checks any-fault-rtl-1.4 any-fault-rtl-fail any-mutants: metal-src
any-fault-rtl-1.1: metal-src eco-src

define need_copy
	@test -f $(2)/design.json || { echo "FAIL $(1): no $(2)/design.json"; exit 1; }
endef

# Sign-off's bench
metal-bench:
	$(call need_copy,metal-bench,$(METAL_SRC))
	@command -v signoff > /dev/null || { echo "FAIL metal-bench: no signoff command on PATH"; exit 1; }
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/metal_bench

# Bench checks, every run of the copy's design.json
metal-bench-checks:
	$(call need_copy,metal-bench-checks,$(METAL_SRC))
	$(CHECK_SIMULATOR) scripts/bench_checks --design $(METAL_DESIGN) --out $(METAL_BENCH_DIR)

# ANY on release 1.1's RTL
# Release 1.1 decodes code 6 as no match and reads revision 8'h02. Given +revision=2, the 1.4
# bench must fail each run that starts a code 6 job on its first wrong beat, or on the lost
# pairs of the ANY job, and with the default revision it must fail on the ID. The workload
# with +revision=2 must still pass. The 1.4 RTL must then pass the same runs as design.json
# lists them. Both parts run, and each prints one line a run and its verdict.
ANY_NO_PAIR := BENCH FAIL [a-z_$(comma)]+: job [0-9]+ beat 0 of [0-9]+: got data [0x]+ keep 0000 last 1$(comma)
ANY_LOST := BENCH FAIL egress_half$(comma)any: [1-9][0-9]* lost$(comma) 0 duplicate and 0 unexpected pairs
ANY_OLD_ID := BENCH FAIL merge_next$(comma)job_end: ID reads 544a[0-9a-f]{2}02[^0-9a-f]
ANY_RUNS := test=workload test=egress_half$(comma)any test=operators$(comma)filter test=merge_next$(comma)job_end \
  test=random

define any_fault_part
	@mkdir -p $(ANY_FAULT_DIR)/$(1)
	@echo "== $(1): $(2)"
	@$(CHECK_SIMULATOR) scripts/bench_checks --out $(ANY_FAULT_DIR)/$(1) $(3) > $(ANY_FAULT_DIR)/$(1)/run.log 2>&1; \
	status=$$?; \
	grep -E "^(PASS|FAIL) " $(ANY_FAULT_DIR)/$(1)/run.log; \
	if [ $$status -ne 0 ] && ! grep -q -E "^FAIL bench_checks:" $(ANY_FAULT_DIR)/$(1)/run.log; then \
	  echo "FAIL $(1): bench_checks stopped with exit $$status, log $(ANY_FAULT_DIR)/$(1)/run.log"; \
	  tail -n 5 $(ANY_FAULT_DIR)/$(1)/run.log; \
	fi; \
	exit $$status
endef

any-fault-rtl:
	@status=0; \
	for part in 1.1 1.4; do \
	  $(MAKE) --no-print-directory any-fault-rtl-$$part || status=1; \
	done; \
	exit $$status

any-fault-rtl-1.1:
	$(call need_copy,any-fault-rtl-1.1,$(METAL_SRC))
	$(call need_copy,any-fault-rtl-1.1,$(ECO_SRC))
	$(call any_fault_part,bench_1.4_rtl_1.1,1.4 bench on the 1.1 RTL,\
	  --design $(METAL_DESIGN) --rtl-from $(ECO_SRC)/design.json \
	  --run "+test=workload +revision=2" \
	  --run "+test=egress_half$(comma)any +revision=2" \
	  --run "+test=operators$(comma)filter +revision=2" \
	  --run "+test=random +revision=2" \
	  --run "+test=merge_next$(comma)job_end" \
	  --expect "test=egress_half$(comma)any$(comma)revision=2=$(ANY_LOST)" \
	  --expect "test=operators$(comma)filter$(comma)revision=2=$(ANY_NO_PAIR)" \
	  --expect "test=random$(comma)revision=2=$(ANY_NO_PAIR)" \
	  --expect "test=merge_next$(comma)job_end=$(ANY_OLD_ID)")

any-fault-rtl-1.4:
	$(call need_copy,any-fault-rtl-1.4,$(METAL_SRC))
	$(call any_fault_part,bench_1.4,1.4 bench on the 1.4 RTL,\
	  --design $(METAL_DESIGN) $(foreach run,$(ANY_RUNS),--only $(run)))

# A failure expected from a run that passes must fail the study
any-fault-rtl-fail: FAILING_DIR := $(ANY_FAULT_DIR)/failing
any-fault-rtl-fail:
	$(call need_copy,any-fault-rtl-fail,$(METAL_SRC))
	$(call expect_fail,no_pair_on_1.4,code 6 expected to give no pair on the 1.4 RTL,^FAIL test=operators$(comma)filter +passed$(comma) expected,\
	  $(CHECK_SIMULATOR) scripts/bench_checks --design $(METAL_DESIGN) --only test=operators$(comma)filter \
	  --expect "test=operators$(comma)filter=$(ANY_NO_PAIR)" --out $(FAILING_DIR)/no_pair_on_1.4)

# Mutants of the changed lines
# Each sed script changes one decode line of tja_grid.sv or the ID line of tja_ring.sv in a copy
# of the twice-patched RTL, and every run of design.json goes against it. A mutant is killed
# only by a run that ends in BENCH FAIL or trips the merge order checker: a run that did not
# build, did not start or timed out kills nothing. The runs must first pass without a mutant.
ANY_MUTANTS := $(sort $(wildcard tests/cases/any_mutant_*.sed))

any-mutants:
	$(call need_copy,any-mutants,$(METAL_SRC))
	@test -n "$(ANY_MUTANTS)" || { echo "FAIL any-mutants: no tests/cases/any_mutant_*.sed"; exit 1; }
	@mkdir -p $(ANY_MUTANT_DIR)
	@$(CHECK_SIMULATOR) scripts/bench_checks --design $(METAL_DESIGN) --out $(ANY_MUTANT_DIR)/none \
	  > $(ANY_MUTANT_DIR)/none.log 2>&1 && echo "PASS no mutant: every run passes" || { \
	  grep -E "^FAIL " $(ANY_MUTANT_DIR)/none.log; \
	  echo "FAIL any-mutants: runs fail without a mutant, log $(ANY_MUTANT_DIR)/none.log"; exit 1; }
	@status=0; \
	for script in $(ANY_MUTANTS); do \
	  name=$$(basename $$script .sed); \
	  case $$name in \
	    any_mutant_id_*) file=$(METAL_SRC)/rtl/tja_ring.sv ;; \
	    *) file=$(METAL_SRC)/rtl/tja_grid.sv ;; \
	  esac; \
	  log=$(ANY_MUTANT_DIR)/$$name.log; \
	  $(CHECK_SIMULATOR) scripts/bench_checks --design $(METAL_DESIGN) --fault $$file=$$script \
	    --out $(ANY_MUTANT_DIR)/$$name > $$log 2>&1; \
	  killers=$$(grep -E "^FAIL test=" $$log | grep -E "BENCH FAIL|merge order" | awk '{print $$2}' | paste -s -d " " -); \
	  if grep -q -E "^FAIL fault" $$log; then \
	    echo "FAIL $$name: not applied, log $$log"; status=1; \
	  elif [ -n "$$killers" ]; then \
	    echo "PASS $$name: killed by $$killers"; \
	  else \
	    echo "FAIL $$name: survived, log $$log"; grep -E "^FAIL " $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# ANY on release 1.3's routed netlist
# Release 1.3 is release 1.1's design laid out again, so sign-off's gate simulation of the 1.4
# bench must fail every run on the routed netlist, from every start, on the ID (8'h02 where 8'h03
# is expected), and pass every run on the twice-patched synthesis netlist. Each run of the routed
# netlist is then repeated with +revision=2 from the command file beside its log: operators,filter
# and random must fail on their first code 6 job, on its first beat, empty, and the ANY job must
# lose its pairs, while the other nine runs pass. any_fault_gates.py prints one line a run.
ANY_FAULT_JOBS ?= 4
ANY_GATES_1.3 := build/signoff/metal_fault_1.3
ANY_GATES_1.4 := build/signoff/metal_gates_1.4

.PHONY: any-fault-1.3 any-fault-1.3-fail

any-fault-1.3 any-fault-1.3-fail: metal-src

# $(1) part, $(2) routed flow folder, $(3) sign-off's output folder
define any_fault_gates
	$(call need_copy,$(1),$(METAL_SRC))
	@test -f $(2)/final.v -a -f $(2)/final.def || { echo "FAIL $(1): no final.v and final.def in $(2)"; exit 1; }
	@test -f $(METAL_NETLIST) || { echo "FAIL $(1): no $(METAL_NETLIST) (make metal-synth)"; exit 1; }
	@command -v signoff > /dev/null || { echo "FAIL $(1): no signoff command on PATH"; exit 1; }
	@mkdir -p $(ANY_FAULT_DIR)/$(1)
	@echo "== $(1): 1.4 bench in sign-off's gate simulation of $(2)/final.v"
	@signoff run $(METAL_CONFIG) -D flow=$(2) -j $(ANY_FAULT_JOBS) --only lock,design,gatesim --out $(3) \
	  > $(ANY_FAULT_DIR)/$(1)/signoff.log 2>&1; \
	echo "sign-off exit $$?: $$(tail -n 1 $(ANY_FAULT_DIR)/$(1)/signoff.log | cut -c1-100)"
	@python3 tools/any_fault_gates.py --signoff-out $(3) --design $(METAL_DESIGN) --out $(ANY_FAULT_DIR)/$(1) \
	  --jobs $(ANY_FAULT_JOBS)
endef

any-fault-1.3:
	$(call any_fault_gates,any-fault-1.3,$(COMPACT_FLOW_DIR),$(ANY_GATES_1.3))

# The same expectations on release 1.4's routed netlist, which passes, must fail the study
any-fault-1.3-fail: FAILING_DIR := $(ANY_FAULT_DIR)/failing
any-fault-1.3-fail:
	$(call expect_fail,any_gates_on_1.4,the 1.3 expectations on release 1.4's routed netlist,^FAIL final/test=workload +passed$(comma) expected,\
	  $(MAKE) --no-print-directory any-fault-1.3-part-1.4)

.PHONY: any-fault-1.3-part-1.4
any-fault-1.3-part-1.4:
	$(call any_fault_gates,any-fault-1.3-part-1.4,$(METAL_FLOW_DIR),$(ANY_GATES_1.4))
