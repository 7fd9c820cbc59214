#!/usr/bin/env bash
# Kasos-TPG CI steps

cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

# run one step, and keep going after a failure so every step reports
step() {
    local name=$1
    shift
    echo "ci: ${name}"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: ${name} passed"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "ci: ${name} FAILED"
    fi
}

# check that the committed case files are what the generator writes
cases_current() {
    python3 tests/gen_cases.py > build/ci/gen_cases.log && git diff --exit-code --stat -- tests/cases
}

mkdir -p build/ci
step "model unit tests" python3 -m pytest -q tests/test_model.py
step "case files current" cases_current
step "elaboration with one to three fit engines" bash tests/elaborate.sh
step "sign-off lock, design, bench, coverage, mutants" \
    signoff run signoff/kasos_tpg.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function -j 8
step "flow through global placement and floorplan check" make check-place
step "equivalence of the placed netlist" make equiv-place
step "sign-off early checks on the placed layout" make signoff-early

for name in "${failures[@]}"; do
    echo "ci: failed: ${name}"
done
echo "ci: ${passed} passed, ${failed} failed"
test "${failed}" -eq 0
