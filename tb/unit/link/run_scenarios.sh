#!/usr/bin/env bash
# Runs the link unit benches, three at a time, and prints one closing count
# usage: run_scenarios.sh BUILD_DIR SEEDS...
set -uo pipefail

build=$1
shift
seeds=("$@")
scenarios=(initial skew gaps crc missing length reset_l reset_r reset_edge_l reset_edge_r
           merger merger_long reset_core lost_gap lost_gap_early lost_block unlock stall eye_edge)
logs=$build/logs
mkdir -p "$logs"
rm -f "$logs"/*.log

jobs=()
for seed in "${seeds[@]}"; do
    for scenario in "${scenarios[@]}"; do
        jobs+=("link_bench $scenario $seed")
    done
    jobs+=("fifo_bench $seed 200")
    jobs+=("eye_bench $seed 300")
done

run() {
    local build=$1 logs=$2 binary=$3
    shift 3
    local log="$logs/${binary}_$(IFS=_; echo "$*").log"
    if [[ ! -x $build/$binary ]]; then
        echo "missing simulator $build/$binary" >"$log"
        echo "FAIL $binary $*"
        return
    fi
    if timeout 300 "$build/$binary" "$@" >"$log" 2>&1; then
        echo "PASS $binary $*"
    else
        echo "FAIL $binary $* (exit $?, log $log)"
    fi
}
export -f run

results=$(printf '%s\n' "${jobs[@]}" | xargs -P 3 -I{} bash -c "run $build $logs {}")
echo "$results" | grep '^FAIL' || true
passed=$(grep -c '^PASS' <<<"$results")
failed=$(grep -c '^FAIL' <<<"$results")
echo "link-unit: $passed passed, $failed failed"
((failed == 0 && passed == ${#jobs[@]}))
