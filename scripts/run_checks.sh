#!/bin/sh
# Runs the landing checks in order and prints one line for each, then the totals.
# A step that can't run counts as failed.

passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "== $name: FAILED"
    fi
}

step bench_and_mutants make mutants
step bench_checks make bench-checks
step bench_checks_fail make bench-checks-fail
step eco_bench make eco-bench
step eco_bench_checks make eco-bench-checks
step ring_period_fault make ring-period-fault
step ring_period_fault_fail make ring-period-fault-fail
step speed_grade_bench make s1400-bench
step metal_bench make metal-bench
step metal_bench_checks make metal-bench-checks
step any_fault_rtl make any-fault-rtl
step any_fault_rtl_fail make any-fault-rtl-fail
step change_list make change-list-check
step change_list_fail make change-list-fail
step synthesis make synth
step placement make place
step floorplan_check make check-floorplan
step equivalence make equiv
step early_signoff make early
step compact_placement make compact-place
step compact_floorplan_check make compact-check-floorplan
step compact_pin_order_fail make compact-check-floorplan-fail
step lowpower_patch_check_fail make lowpower-patch-check-fail
step lowpower_bench make lowpower-bench
step lowpower_copy_reset_1.5 make lowpower-copy-reset-1.5
step lowpower_placement make lowpower-place
step lowpower_floorplan_check make lowpower-check-floorplan
step lowpower_gate_enables make scan-gate-enable CHECK_NETLIST=build/lowpower/flow/3_place.v CHECKS_DIR=build/lowpower/flow/checks
step lowpower_gate_enables_fail make scan-gate-enable-fail CHECK_NETLIST=build/lowpower/flow/3_place.v CHECKS_DIR=build/lowpower/flow/checks
step lowpower_early_signoff make lowpower-early

if [ -n "$failures" ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
