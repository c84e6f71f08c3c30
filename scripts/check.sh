#!/usr/bin/env bash
# the landing checks; each step's log is under build/check/
set -u
cd "$(dirname "$0")/.."
logs=build/check
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

step model python3 model/test_model.py
step lock signoff lock
step engine-function signoff run signoff/fme_engine.toml --only lock,design,bench,coverage,mutants --out build/check/signoff/fme_engine
step unit-function signoff run signoff/fme_unit.toml --only lock,design,bench,coverage,mutants --out build/check/signoff/fme_unit
step engine-function-1250 signoff run signoff/fme_engine_1250.toml --only lock,design,bench --out build/check/signoff/fme_engine_1250
step unit-function-1250 signoff run signoff/fme_unit_1250.toml --only lock,design,bench --out build/check/signoff/fme_unit_1250
# the bench correction of 3.0.1: release 3.0's benches (the patch reversed on a copy) against the logs of tb/
# above, and the 800.0 ps minimum forced back to 32 cycles
step bench-grade-compare-self-test python3 scripts/bench_grade_compare.py --self-test
step bench-grade-rtl make bench-grade-rtl BENCH_GRADE=build/check/bench_grade BENCH_GRADE_TRIAL=build/check/signoff
step bench-grade-short make bench-grade-short BENCH_GRADE=build/check/bench_grade
# release 3.1: the patched copy's RTL and benches at both grades
step eco-sources make eco-sources
step eco-engine-function signoff run signoff/fme_engine_eco.toml --only lock,design,bench --out build/check/signoff/fme_engine-eco
step eco-unit-function signoff run signoff/fme_unit_eco.toml --only lock,design,bench --out build/check/signoff/fme_unit-eco
step eco-engine-function-1250 signoff run signoff/fme_engine_1250_eco.toml --only lock,design,bench --out build/check/signoff/fme_engine_1250-eco
step eco-unit-function-1250 signoff run signoff/fme_unit_1250_eco.toml --only lock,design,bench --out build/check/signoff/fme_unit_1250-eco
step eco-model python3 build/eco/src/model/test_model.py
step reset-grade-31 make reset-grade-31
step reset-grade-31-mutants make reset-grade-31-mutants
step four-state-rtl make four-state-rtl
step fill-latency make fill-latency
step reset-grade make reset-grade
step reset-grade-short make reset-grade-short
step reset-grade-two-sends make reset-grade-two-sends
step reset-grade-ring-late make reset-grade-ring-late
step reset-grade-sweep make reset-grade-sweep
step grade-configs python3 scripts/grade_configs.py --check
step engine-flow make flow-ci
step spare-reach make spare-report-engine LAYOUT=build/fme_engine/3_place.odb SPARE_DIR=build/check/spares
step engine-early make engine-early
step unit-early make unit-engine-views unit-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
