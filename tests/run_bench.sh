#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# COLUMNS picks the define and the cases in tests/cases/cCOLUMNS, RTL_DIR
# the sources; runs named on the command line, or all
columns=${COLUMNS:-16}
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/bench}/c${columns}
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(workload latency seams settings resets_core resets_link status stripe underrun ports laps stops)
fi

sources=("$rtl/bsf_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/bsf_pkg.sv" ] || sources+=("$file")
done
sources+=(tests/models/*.sv tb/*.sv)

mkdir -p "$build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bsf_tb \
        -DBSF_COLUMNS="$columns" --build-jobs 2 --Mdir "$build" -o bsf_tb \
        "${sources[@]}" > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
fi

failed=0
for run in "${runs[@]}"; do
    log="$build/$run.log"
    start=$(date +%s.%N)
    "$build/bsf_tb" "+test=$run" +period_ns=0.8889 > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ]; then
        printf '%-12s pass %6.1f s\n' "$run" "$seconds"
    else
        printf '%-12s FAIL %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log" || echo "$last")"
        failed=1
    fi
    grep '^FIGURE' "$log" | sed 's/^/             /' || true
done
exit $failed
