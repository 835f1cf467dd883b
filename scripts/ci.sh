#!/usr/bin/env bash
# =============================================================================
# ci.sh : landing checks, one line per step, failures counted
# =============================================================================
set -uo pipefail

LOG=build/ci
mkdir -p $LOG
passed=0
failed=0
missed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > $LOG/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOG/$name.log:"
        tail -15 $LOG/$name.log | sed 's/^/      /'
    fi
}


# ------------------------------------------------------------------ tools
step tools           bash scripts/install_tools.sh

# The flow runs beside the benches, since each takes about a quarter of an hour
(
    passed=0
    failed=0

    # ------------------------------------------------- slice through placement
    step slice_flow      make -s flow-ci
    step slice_targets   make -s check-floorplan-slice
    step slice_early     signoff run signoff/sse_slice.toml --early build/sse_slice/3_1_global.odb --out $LOG/slice_early

    # ---------------------------------------------------- top constraints
    step top_synth       make -s top-synth
    step top_early       signoff run signoff/sse_top.toml --early build/sse_top/1_synth.v --out $LOG/top_early
    echo "$passed $failed" > $LOG/flow.count
) > $LOG/flow.out 2>&1 &
flow=$!

# ------------------------------------------------------------------ model
step model           python3 model/test_model.py
step loop_traces     python3 tests/run_loop_tb.py
step loop_corrupted  python3 tests/run_loop_tb.py --corrupt

# ------------------------------------------------------------ RTL benches
step slice_bench     signoff run signoff/sse_slice.toml --only lock,design,bench,coverage,mutants --out $LOG/slice_bench
step top_bench       signoff run signoff/sse_top.toml --only lock,design,bench,coverage,mutants --out $LOG/top_bench
step reset_xstate    make -s check-reset
step unit_cells      python3 scripts/unit_cells.py --test
step worst_paths     python3 scripts/worst_paths.py test
step gds_same        python3 scripts/gds_same.py --test

# ------------------------------------------------------------ revision B
step revb_patch      make -s revb-rtl
step revb_loop       python3 tests/run_loop_tb.py --revision B --rtl build/revb/rtl
step revb_bench      signoff run signoff/sse_slice_revb.toml --only lock,design,bench --out $LOG/revb_bench

wait $flow
cat $LOG/flow.out
if [ -f $LOG/flow.count ]; then
    read flow_passed flow_failed < $LOG/flow.count
    passed=$((passed + flow_passed))
    failed=$((failed + flow_failed))
else
    failed=$((failed + 1))
    echo "FAIL  flow group ended early"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
