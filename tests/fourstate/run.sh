#!/usr/bin/env bash
# Four-state reset check in Icarus; pass "bad" to run it on the faulty top.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"
if [ "${1:-}" = "bad" ]; then
  sources=(tests/fourstate/bad_top.sv)
else
  sources=(rtl/bsf_pkg.sv $(ls rtl/*.sv | grep -v bsf_pkg.sv) tests/models/*.sv)
fi

iverilog -g2012 -DBSF_COLUMNS="${COLUMNS:-16}" -s fourstate_tb -o "$out/fourstate.vvp" "${sources[@]}" tests/fourstate/fourstate_tb.sv
vvp -n "$out/fourstate.vvp" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
