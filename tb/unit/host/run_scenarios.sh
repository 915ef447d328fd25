#!/usr/bin/env bash
# Runs host bench scenarios, three at a time, and prints one closing count
# usage: run_scenarios.sh BUILD_DIR "SEED..." SCENARIO...
set -uo pipefail

build=$1
seeds=$2
shift 2
jobs=()
for seed in $seeds; do
    for scenario in "$@"; do
        jobs+=("$scenario $seed")
    done
done
logs=$build/logs
mkdir -p "$logs"
rm -f "$logs"/*.log

run() {
    local build=$1 logs=$2 scenario=$3 seed=$4
    local log="$logs/${scenario}_$seed.log"
    if [[ ! -x $build/host_bench ]]; then
        echo "missing simulator $build/host_bench" >"$log"
        echo "FAIL $scenario $seed"
        return
    fi
    if timeout 600 "$build/host_bench" "$scenario" "$seed" >"$log" 2>&1; then
        echo "$(tail -n 1 "$log"), seed $seed"
    else
        grep -m 5 "FAIL" "$log" | grep -v "^FAIL $scenario:" || true
        echo "FAIL $scenario seed $seed (log $log)"
    fi
}
export -f run

start=$(date +%s)
printf '%s\n' "${jobs[@]}" | xargs -P 3 -L 1 bash -c 'run "$0" "$1" "$2" "$3"' "$build" "$logs" | tee "$logs/summary.txt"
failed=$(grep -c "^FAIL" "$logs/summary.txt" || true)
passed=$(grep -c "^PASS" "$logs/summary.txt" || true)
echo "host-unit: $passed of ${#jobs[@]} runs passed in $(( $(date +%s) - start )) s"
[[ $passed -eq ${#jobs[@]} && $failed -eq 0 ]]
