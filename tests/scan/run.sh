#!/usr/bin/env bash
# Scan shift check in Icarus: tests/scan/run.sh channel|top|channel-bad [NETLIST...]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${SCAN_BUILD_DIR:-build/scan}
channel_results=build/bsf_channel/results/asap7/bsf_channel/base
top_results=build/bsf_top/results/asap7/bsf_top/base
channel_chains=${CHANNEL_CHAINS:-$channel_results/scan_chains.txt}
top_chains=${TOP_CHAINS:-$top_results/scan_chains.txt}
script=tests/scan/scan_flush.py

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

# FLUSH
# flush LEVEL DIR NETLIST... builds and runs the bench and leaves
# DIR/flush.log. Returns 0 only on a pass.
flush() {
  local level=$1 dir=$2
  shift 2
  local status=0
  mkdir -p "$dir"

  local cells
  cells=$(python3 $script cells "$build/cells") || { echo "$cells"; return 1; }

  local chain_files=(--channel-chains "$channel_chains")
  [ "$level" = top ] && chain_files+=(--top-chains "$top_chains")
  python3 $script bench "$level" "${chain_files[@]}" --out "$dir/scan_flush_tb.v" "$@" \
    > "$dir/bench.log"
  case $? in
    0) ;;
    3) status=1 ;;
    *) cat "$dir/bench.log"; return 1 ;;
  esac
  cat "$dir/bench.log"

  # Netlists carry no timescale, so the bench goes first and its own
  # applies to them.
  local start=$SECONDS
  if ! iverilog -g2012 -s scan_flush_tb -o "$dir/scan_flush.vvp" "$dir/scan_flush_tb.v" "$@" \
       tests/models/fakeram_256x64.sv $cells > "$dir/iverilog.log" 2>&1; then
    grep -iE "error|unknown" "$dir/iverilog.log" | head -20
    echo "build of the bench failed, see $dir/iverilog.log"
    return 1
  fi
  echo "compiled in $((SECONDS - start)) s"

  start=$SECONDS
  vvp -n "$dir/scan_flush.vvp" > "$dir/flush.log" 2>&1
  local simulator=$?
  grep -E "^(chain|  chain|SCAN FLUSH)" "$dir/flush.log"
  echo "simulated in $((SECONDS - start)) s"
  [ $simulator -eq 0 ] || { echo "vvp exited with $simulator"; return 1; }
  grep -q "^SCAN FLUSH PASS" "$dir/flush.log" || return 1
  return $status
}

mode=${1:-}
[ $# -gt 0 ] && shift
case $mode in
  channel)
    [ $# -gt 0 ] || set -- "$channel_results/6_final.v"
    flush channel "$build/channel" "$@" || fail "channel"
    echo "SCAN FLUSH PASS"
    ;;

  top)
    [ $# -gt 0 ] || set -- "$top_results/6_final.v" "$channel_results/6_final.v"
    flush top "$build/top" "$@" || fail "top"
    echo "SCAN FLUSH PASS"
    ;;

  # The channel with one SI moved to another chain must fail on that chain
  # alone.
  channel-bad)
    netlist=${1:-$channel_results/6_final.v}
    victim=1
    dir=$build/channel-bad
    mkdir -p "$dir"
    python3 $script break --chain $victim "$netlist" "$channel_chains" "$dir/broken.v" ||
      { echo "could not build the faulty netlist"; exit 1; }
    if flush channel "$dir" "$dir/broken.v"; then
      echo "faulty netlist passed the flush"
      exit 1
    fi
    failing=$(grep -E "^chain [0-9]+ .* FAIL" "$dir/flush.log" | awk '{print $2}' | tr '\n' ' ')
    if grep -q "^SCAN FLUSH FAIL" "$dir/flush.log" && [ "$failing" = "$victim " ]; then
      echo "faulty netlist failed as expected on chain $victim"
      exit 0
    fi
    echo "faulty netlist failed on chains '${failing}', expected chain $victim alone"
    exit 1
    ;;

  *)
    echo "usage: tests/scan/run.sh channel|top|channel-bad [NETLIST...]"
    exit 2
    ;;
esac
