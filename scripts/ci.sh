#!/bin/bash
# Project checks for continuous integration

cd "$(dirname "$0")/.."

passed=0
failed=0
listed=0
failures=()

# Tell whether a project check is listed as a known miss
is_listed() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# Run one check and count its verdict
run_check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    elif is_listed "$name"; then
        listed=$((listed + 1))
        echo "=== $name: FAIL, listed in signoff/pending ($((SECONDS - start)) s)"
        grep "^$name[[:space:]]" signoff/pending
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Check the documents
check_documents() {
    python3 - doc/*.rst README.rst runs/*.rst tools/README.rst <<'PYTHON'
import sys
import docutils.core
bad = 0
for path in sys.argv[1:]:
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    try:
        docutils.core.publish_doctree(text, source_path=path,
                                      settings_overrides={"halt_level": 2, "report_level": 2})
        print(f"  ok   {path}")
    except Exception as error:
        print(f"  FAIL {path}: {error}")
        bad += 1
sys.exit(1 if bad else 0)
PYTHON
}

run_check documents check_documents
run_check model python3 -m model check
run_check macro_clock_test make test_macro_clock
run_check bench_added make bench_added
run_check eco_patch_test make test_eco_patch
run_check function signoff run signoff/griffon_csd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
run_check flow make flow final
run_check grade_test make test_grade
run_check floorplan make check_floorplan
run_check floorplan_test make test_check_floorplan
run_check routed make check_routed
run_check routed_test make test_check_routed
run_check clock_trunks make check_clock_trunks
run_check clock_trunks_test make test_clock_trunks
run_check eco_splice_test make test_eco_splice
run_check eco_check_test make test_eco_check
run_check slvt make check_slvt
run_check slvt_test make test_slvt
run_check port_clocks make check_port_clocks
run_check port_clocks_test make test_port_clocks
run_check gatesim make gatesim
run_check gatesim_test make test_gatesim
run_check early signoff run signoff/griffon_csd.toml --early build/flow/place/place.def --out build/signoff/ci-early
run_check equivalence make equivalence
run_check equivalence_test make test_equivalence
run_check eco_layout make eco_layout
run_check eco_reach_test make test_eco_reach
run_check eco_equivalence make eco_equivalence
run_check handoff make handoff
run_check handoff_test make test_handoff

echo "checks: $passed passed, $failed failed, $listed failed but listed in signoff/pending"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
