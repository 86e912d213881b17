#!/usr/bin/env bash
set -u
if [ $# -lt 2 ]; then
  echo "usage: bad.sh channel CHANNEL_DB | bad.sh top TOP_DB CHANNEL_DB"
  exit 2
fi
level=$1
database=$(realpath -m "$2")
channel_database=$(realpath -m "${3:-$2}")
project=$(cd "$(dirname "$0")/../.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
out=$(realpath -m "${METRICS:-$project/build/metrics}/bad")
top_config=${TOP_CONFIG:-$project/flow/bsf_top/config.mk}
mkdir -p "$out"
failures=0

# report DESIGN SCRIPT LOG DATABASE [VARIABLE=VALUE ...]
report() {
  local design=$1 script=$2 log=$3 db=$4
  shift 4
  local config=$project/flow/$design/config.mk
  [ "$design" = bsf_top ] && config=$top_config
  make -s -C "$flow" DESIGN_CONFIG="$config" WORK_HOME="$out/$design" NUM_CORES=4 TMPDIR=/tmp \
    run RUN_SCRIPT="$project/scripts/$script.tcl" RUN_LOG_NAME_STEM="$log" METRICS_DB="$db" "$@" \
    > "$out/$log.log" 2>&1
}

doctor() {
  local defect=$1 db=$2 copy=$3
  shift 3
  env DOCTOR_IN="$db" DOCTOR_OUT="$copy" DOCTOR_DEFECT="$defect" "$@" \
    openroad -exit -no_init -no_splash "$project/scripts/metrics/doctor.tcl" > "$copy.log" 2>&1
  local status=$?
  grep "^DOCTOR" "$copy.log" | head -3
  if [ $status -ne 0 ]; then
    echo "FAIL $defect: the copy was not written"
    failures=$((failures + 1))
  fi
}

# seen LOG STATUS PATTERN [GOOD_LOG]: the report exited non-zero and printed
# a failing line that matches; the same line of the good run is shown too.
seen() {
  local log=$1 status=$2 pattern=$3 good=${4:-}
  local line before=""
  line=$(grep -m1 -E "$pattern" "$out/$log.log")
  if [ -n "$good" ]; then
    before=$(grep -m1 -E "${pattern% FAIL*}" "$out/$good.log" | awk '{print $3, $6}')
    before=" (good input: ${before:-not printed})"
  fi
  if [ "$status" -eq 0 ]; then
    echo "FAIL $log: the report passed"
    failures=$((failures + 1))
  elif [ -z "$line" ]; then
    echo "FAIL $log: no line matches '$pattern'"
    failures=$((failures + 1))
  else
    echo "SEEN $log: $line$before"
  fi
}

area_defects() {
  local design=$1 prefix=$2
  report "$design" area_report ${prefix}area_good "$database"
  for defect in core outline slvt hold; do
    doctor $defect "$database" "$out/${prefix}$defect.odb"
    report "$design" area_report ${prefix}area_$defect "$out/${prefix}$defect.odb"
    local status=$?
    local figure
    case $defect in
    core | outline) figure=utilization_$design ;;
    slvt) figure=slvt_share_$design ;;
    hold) figure=hold_share_$design ;;
    esac
    seen ${prefix}area_$defect $status "^FIGURE $figure .* FAIL" ${prefix}area_good
  done
}

case $level in
channel)
  area_defects bsf_channel channel_

  # CLOCK
  report bsf_channel clock_report clock_good "$database" METRICS_CORNER=SS
  doctor root "$database" "$out/channel_root.odb" DOCTOR_CLOCK=core_clk
  report bsf_channel clock_report clock_root "$out/channel_root.odb" METRICS_CORNER=SS
  status=$?
  seen clock_root $status "^FIGURE insertion/bsf_channel/core_clk/SS .* FAIL" clock_good
  seen clock_root $status "^PLAN window/internal_tree/core_clk/SS .* FAIL" clock_good
  doctor leaf "$database" "$out/channel_leaf.odb" DOCTOR_CLOCK=core_clk
  report bsf_channel clock_report clock_leaf "$out/channel_leaf.odb" METRICS_CORNER=SS
  seen clock_leaf $? "^FIGURE skew/bsf_channel/core_clk/SS .* FAIL" clock_good

  # MISSING INPUTS
  report bsf_channel clock_report clock_nospef "$database" METRICS_CORNER=SS METRICS_SPEF=/nonexistent.spef
  seen clock_nospef $? "^ERROR SPEF /nonexistent.spef not found"
  report bsf_channel area_report area_nodb /nonexistent.odb
  seen area_nodb $? "^ERROR database /nonexistent.odb not found"
  ;;
top)
  area_defects bsf_top top_

  # CLOCK
  arrivals=$out/bsf_channel_SS.arrivals
  if ! report bsf_channel clock_report arrivals_SS "$channel_database" METRICS_CORNER=SS METRICS_STEP=arrivals \
    METRICS_ARRIVALS="$arrivals"; then
    echo "FAIL arrivals_SS: partition latencies not written"
    failures=$((failures + 1))
  fi
  report bsf_top clock_report top_clock_good "$database" METRICS_CORNER=SS METRICS_CHANNEL_ARRIVALS="$arrivals"
  # The SRAM defect goes on an SRAM whose offset passes, where there is one.
  sram=$(grep -m1 -E "^OFFSET .* PASS$" "$out/top_clock_good.log" | awk '{print $2}')
  for defect in root leaf partition sram; do
    doctor $defect "$database" "$out/top_$defect.odb" DOCTOR_CLOCK=core_clk DOCTOR_SRAM="$sram"
    report bsf_top clock_report top_clock_$defect "$out/top_$defect.odb" METRICS_CORNER=SS \
      METRICS_CHANNEL_ARRIVALS="$arrivals"
    status=$?
    case $defect in
    root)
      seen top_clock_$defect $status "^FIGURE insertion/hierarchy/core_clk/SS .* FAIL" top_clock_good
      seen top_clock_$defect $status "^PLAN window/top_flops/SS .* FAIL" top_clock_good
      ;;
    leaf) seen top_clock_$defect $status "^FIGURE skew/bsf_top/core_clk/SS .* FAIL" top_clock_good ;;
    partition) seen top_clock_$defect $status "^FIGURE skew/hierarchy/core_clk/SS .* FAIL" top_clock_good ;;
    sram)
      pattern="^OFFSET .* FAIL$"
      [ -n "$sram" ] && pattern="^OFFSET ${sram//[/\\[} .* FAIL$"
      seen top_clock_$defect $status "$pattern"
      instance=$(grep -m1 -E "$pattern" "$out/top_clock_$defect.log" | awk '{print $2}')
      echo "     good input: $(grep -m1 -F "OFFSET $instance " "$out/top_clock_good.log")"
      ;;
    esac
  done

  # MISSING INPUTS
  report bsf_top clock_report top_clock_noarrivals "$database" METRICS_CORNER=SS \
    METRICS_CHANNEL_ARRIVALS=/nonexistent.arrivals
  seen top_clock_noarrivals $? "^ERROR partition latencies /nonexistent.arrivals not found"
  ;;
*)
  echo "usage: bad.sh channel CHANNEL_DB | bad.sh top TOP_DB CHANNEL_DB"
  exit 2
  ;;
esac

if [ $failures -ne 0 ]; then
  echo "BAD FAIL ($failures reports not seen to fail)"
  exit 1
fi
echo "BAD PASS (every report failed on its defect)"
