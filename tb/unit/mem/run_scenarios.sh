#!/usr/bin/env bash
# Runs mem_bench scenarios, three at a time, and prints one closing count
# usage: run_scenarios.sh BUILD_DIR SCENARIO...
set -uo pipefail

build=$1
shift
logs=$build/logs
mkdir -p "$logs"

run() {
    local build=$1 logs=$2 scenario=$3
    local log="$logs/$scenario.log"
    if [[ ! -x $build/mem_bench ]]; then
        echo "missing simulator $build/mem_bench" >"$log"
        echo "FAIL $scenario"
        return
    fi
    if timeout 600 "$build/mem_bench" "$scenario" 1 >"$log" 2>&1; then
        echo "PASS $scenario: $(grep -v '^  error' "$log" | head -n 3 | tr '\n' ' ')"
    else
        echo "FAIL $scenario (exit $?, log $log)"
    fi
}
export -f run

results=$(printf '%s\n' "$@" | xargs -P 3 -I{} bash -c "run $build $logs {}")
echo "$results"
failed=$(grep -c '^FAIL' <<<"$results")
echo "mem-unit: $(( $# - failed )) of $# scenarios pass"
((failed == 0))
