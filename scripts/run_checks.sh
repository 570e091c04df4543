#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "check: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "check: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "check: $name FAILED after $((SECONDS - start)) s"
    fi
}

# Require the sign-off verdict line, since a crash can still exit 0
signoff_step() {
    local config=$1
    local out=$2
    shift 2
    signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    tail -25 "$out.log"
    [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log"
}

mkdir -p build/checks

step "model unit tests" python3 -m pytest -q model
step "script unit tests" python3 -m pytest -q scripts/tests
step "cases are current" make -s cases-current
step "sign-off lock, design, bench, coverage and mutants" \
    signoff_step signoff/bwp_chip.toml build/checks/signoff_bench --only lock,design,bench,coverage,mutants
step "alarm latency from the FIFO read" make -s alarm-test
step "memory reads behind the capture registers" make -s memory-reads-test
step "chip bench on the wide cases at 32 labeler runs" make -s wide-cases-test
step "equivalence of the labeler with its RTL before the flag enables" \
    make -s unit-equiv UNIT=ccl_unit UNIT_REF=df3a82d
step "equivalence of the FIFO with its release 1.2 RTL" make -s equiv-fifo
step "flow through placement" make -s ci-flow
step "equivalence of the placed netlist" make -s equiv
step "early sign-off on the placed design" \
    signoff_step signoff/bwp_chip.toml build/checks/signoff_early --early build/flow/5_place.def

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
