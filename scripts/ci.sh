#!/usr/bin/env bash
# Runs every check that gates a landing and closes with a count of passes and failures.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL $name"
        tail -40 "build/ci/$name.log"
    fi
}


step function signoff run signoff/hhd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step flow make ci-flow
step equivalence make equiv
step early make early
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-case
step reset-xcheck make reset-xcheck
step reset-xcheck-bad-input make reset-xcheck-case
step sources-1.1 make eco-source
step function-1.1 signoff run signoff/hhd_1_1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-1.1
step reset-xcheck-1.1 make eco-reset-xcheck
step sources-1.2 make metal-source
step function-1.2 signoff run signoff/hhd_1_2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-1.2
step reset-xcheck-1.2 make metal-reset-xcheck
step sources-400g make grade-source
step function-400g signoff run signoff/hhd_400g.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-400g
step reset-xcheck-400g make grade-reset-xcheck
step line-rate-400g make grade-line-rate
step line-rate-400g-bad-input make grade-line-rate-case
step flow-400g make grade-ci-flow
step equivalence-400g make grade-equiv
step early-400g make grade-early
step floorplan-400g make grade-check-floorplan
step sources-1.3 make low-power-source
step function-1.3 signoff run signoff/hhd_1_3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-1.3
step reset-xcheck-1.3 make low-power-reset-xcheck
step flow-1.3 make low-power-ci-flow
step equivalence-1.3 make low-power-equiv
step early-1.3 make low-power-early
step floorplan-1.3 make low-power-check-floorplan
step macro-clocks-1.3 make low-power-macro-clocks
step macro-clocks-netlist-1.3 make low-power-macro-clocks-netlist LOW_POWER_MACRO_CLOCKS_NETLIST=build/hhd-1.3/place/hhd.v
step macro-clocks-1.3-bad-input make low-power-macro-clocks-case LOW_POWER_MACRO_CLOCKS_NETLIST=build/hhd-1.3/place/hhd.v
step gate-enables-1.3 make low-power-gate-enables LOW_POWER_MACRO_CLOCKS_NETLIST=build/hhd-1.3/place/hhd.v
step gate-enables-1.3-bad-input make low-power-gate-enables-case LOW_POWER_MACRO_CLOCKS_NETLIST=build/hhd-1.3/place/hhd.v
step gate-enables-1.3-other-lane make low-power-gate-enables-lane-case LOW_POWER_MACRO_CLOCKS_NETLIST=build/hhd-1.3/place/hhd.v
step rtl-equivalence-1.3 make low-power-rtl-equiv
step rtl-equivalence-1.3-bad-input make low-power-rtl-equiv-case
step sources-1.4 make addressed-source
step function-1.4 signoff run signoff/hhd_1_4.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-1.4
step reset-xcheck-1.4 make addressed-reset-xcheck
step lockstep-1.4 make addressed-lockstep
step lockstep-1.4-bad-input make addressed-lockstep-case
step macro-clocks-1.4 make addressed-macro-clocks
step macro-clocks-1.4-bad-input make addressed-macro-clocks-case

[ ${#missed[@]} -eq 0 ] || echo "failed: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
