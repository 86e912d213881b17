#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
cores=${VIEWS_CORES:-2}
views=${VIEWS:?}
run=${VIEWS_RUN:?}
stage=$views.new
started=$SECONDS

fail() {
  echo "VIEWS ERROR $*"
  exit 1
}

# INPUTS
for name in CHANNEL_DB TOP_DB CHANNEL_GDS TOP_GDS CHANNEL_VIEWS SRAM_LIB SRAM_CELL; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
abstract=("$CHANNEL_VIEWS/bsf_channel.lef" "$CHANNEL_VIEWS"/bsf_channel_{SS,TT,FF}.lib)
missing=0
for file in "$CHANNEL_DB" "$TOP_DB" "$CHANNEL_GDS" "$TOP_GDS" "$SRAM_LIB" "${abstract[@]}" \
    constraints/bsf_{channel,top}.{func,shift}.sdc; do
  if [ ! -s "$file" ]; then
    echo "VIEWS ERROR missing input $file"
    missing=$((missing + 1))
  fi
done
[ $missing -eq 0 ] || fail "inputs missing: $missing"

# A view older than its database was not written from it.
for view in "$CHANNEL_GDS" "${abstract[@]}"; do
  if [ "$view" -ot "$CHANNEL_DB" ]; then
    fail "$view is older than $CHANNEL_DB"
  fi
done
if [ "$TOP_GDS" -ot "$TOP_DB" ]; then
  fail "$TOP_GDS is older than $TOP_DB"
fi

for tool in openroad sta make git sha256sum; do
  command -v $tool > /dev/null || fail "no $tool"
done
"$python" -c "import klayout.db" || fail "$python has no klayout module"

# COMMIT
# make signoff rewrites runs/signoff.csv with its figures before the views
# are written, and no view is made from it, so that file alone leaves the
# commit clean. Any other change marks it dirty and is listed.
commit=$(git rev-parse HEAD) || fail "no commit"
changes=$(git status --porcelain -- . ':(exclude)runs/signoff.csv') || fail "no git status"
modified=()
if [ -n "$changes" ]; then
  commit=$commit-dirty
  mapfile -t modified < <(cut -c 4- <<< "$changes")
fi

rm -rf "$stage" "$run"
mkdir -p "$stage" "$run"

# SPARE CELLS
# The listing goes first, so that a database without its spares stops the
# views in seconds rather than after the extraction. SPARES_USED names a
# file of the top's spares that a metal-only change has wired.
for level in bsf_channel bsf_top; do
  database=$CHANNEL_DB
  used=
  if [ "$level" = bsf_top ]; then
    database=$TOP_DB
    used=${SPARES_USED:-}
  fi
  log=$run/$level.spares.log
  if ! openroad -python -exit -no_splash scripts/spare_list.py "$level" "$database" \
      --list "$stage/${level}_spares.csv" --clusters "$stage/${level}_spare_clusters.csv" \
      --geometry "$run/${level}_spares.json" ${used:+--used "$used"} > "$log" 2>&1; then
    grep "^SPARES " "$log" || tail -n 20 "$log"
    fail "$level spare listing failed, log $log"
  fi
  grep "^SPARES " "$log"
  "$python" scripts/spare_map.py "$run/${level}_spares.json" "$stage/${level}_spares.png" \
    || fail "$level spare map"
done

# CHANGE
# With a metal-only change, its summary: the sign-off's frozen figures, the
# masks that differ from the base and the spares used.
if [ -n "${SPARES_USED:-}" ]; then
  [ -s "${CHANGE_BASE:-}" ] || fail "CHANGE_BASE names no base database"
  [ -s "${CHANGE_REPORT:-}" ] || fail "CHANGE_REPORT names no sign-off report"
  openroad -python -exit -no_splash scripts/mask_diff.py "$CHANGE_BASE" "$TOP_DB" > "$run/masks.log" 2>&1 \
    || fail "mask comparison, log $run/masks.log"
  python3 scripts/change_summary.py "$CHANGE_REPORT" "$stage/bsf_top_spares.csv" "$run/masks.log" \
    > "$stage/bsf_top_change.txt" || fail "change summary"
  grep "^masks changed" "$stage/bsf_top_change.txt"
fi

# GDS
"$python" scripts/views_gds.py --top "$TOP_GDS" --partition "$CHANNEL_GDS" \
  --allow-empty "$SRAM_CELL" --out-top "$stage/bsf_top.gds" \
  --out-partition "$stage/bsf_channel.gds" --notes "$run/gds_notes.txt" \
  || fail "gds"

# OPENROAD AND OPENSTA SESSIONS
# One session a step, through the flow's own run target, so that each
# reads the platform's files from the level's configuration.
session() {
  local level=$1 step=$2 mode=${3:-} corner=${4:-} database=$CHANNEL_DB executable=openroad
  local label=$step${mode:+ $mode}${corner:+ $corner} start=$SECONDS
  local name=views_${label// /_}
  [ "$level" = bsf_top ] && database=$TOP_DB
  [ "$step" = check ] && executable=sta
  if ! make -s -C "$flow_home" DESIGN_CONFIG="$root/flow/$level/config.mk" \
      WORK_HOME="$run/$level" NUM_CORES="$cores" TMPDIR=/tmp CHANNEL_VIEWS="$CHANNEL_VIEWS" \
      OPENROAD_EXE="$(command -v $executable)" run RUN_SCRIPT="$root/scripts/views.tcl" \
      RUN_LOG_NAME_STEM="$name" VIEWS_STEP="$step" VIEWS_MODE="$mode" VIEWS_CORNER="$corner" \
      VIEWS_DB="$database" VIEWS_OUT="$stage" VIEWS_ABSTRACT="$CHANNEL_VIEWS" \
      VIEWS_SRAM_LIB="$SRAM_LIB" > "$run/$level.$name.log" 2>&1; then
    tail -n 20 "$run/$level.$name.log"
    fail "$level $label failed, log $run/$level.$name.log"
  fi
  grep "^VIEWS " "$run/$level.$name.log" || true
  echo "VIEWS $level $label done ($((SECONDS - start)) s)"
}

# The sign-off picks the reference pin of each mean-arrival port delay at
# each corner alone, so the constraints are written and read back one mode
# and corner a session.
modes=(func shift)
corners=(SS TT FF)
for level in bsf_channel bsf_top; do
  session $level layout
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      session $level constraints $mode $corner
      session $level check $mode $corner
    done
  done
done

# PARTITION ABSTRACT
# The views that the top was built with, as make channel-views wrote them.
cp "${abstract[@]}" "$stage/"

# MANIFEST
files=()
for level in bsf_channel bsf_top; do
  files+=("$level.gds" "$level.lef" "$level.spef" "${level}_logic.v" "${level}_physical.v")
  files+=("${level}_spares.csv" "${level}_spare_clusters.csv" "${level}_spares.png")
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      files+=("${level}_${mode}_$corner.sdc")
    done
  done
done
files+=(bsf_channel_SS.lib bsf_channel_TT.lib bsf_channel_FF.lib)
[ -z "${SPARES_USED:-}" ] || files+=(bsf_top_change.txt)
[ "$(ls "$stage" | wc -l)" -eq ${#files[@]} ] || fail "the views folder holds $(ls "$stage" | tr '\n' ' ')"
for file in "${files[@]}"; do
  [ -s "$stage/$file" ] || fail "missing or empty view $file"
done

view() {
  case $1 in
    *.gds) echo "GDS" ;;
    *.lef) echo "LEF abstract" ;;
    *.spef) echo "SPEF for SS, TT and FF" ;;
    *_logic.v) echo "netlist, logic only" ;;
    *_physical.v) echo "netlist with physical cells and supplies" ;;
    *_func_??.sdc) echo "SDC func at ${1: -6:2} only, propagated clocks" ;;
    *_shift_??.sdc) echo "SDC shift at ${1: -6:2} only, propagated clocks" ;;
    *_SS.lib | *_TT.lib | *_FF.lib) echo "Liberty ${1: -6:2}" ;;
    *_spares.csv) echo "spare cells, place and inputs" ;;
    *_spare_clusters.csv) echo "spare clusters, centroid and cell count" ;;
    *_spares.png) echo "map of the spare clusters" ;;
    *_change.txt) echo "metal-only change: frozen figures, masks changed, spares used" ;;
  esac
}

{
  echo "# Fils-BSF hand-off views, generated by scripts/views.sh (make views)."
  echo "# Commit $commit."
  for path in "${modified[@]}"; do
    echo "# Modified in the checkout: $path"
  done
  echo "# The commit is marked dirty by any change in the checkout except to"
  echo "# runs/signoff.csv, the sign-off's record, which make signoff rewrites."
  echo "#"
  echo "# The netlists named logic hold no fill, decap or tap cell and no supply pin, for"
  echo "# simulation and timing. Those named physical hold every instance of the database"
  echo "# with its supply connections, for LVS. Tie cells are in both."
  echo "# The kit gives one set of OpenRCX extraction rules and no rules for corners, so"
  echo "# each level has one SPEF, which stands for SS, TT and FF alike. No corner scaling"
  echo "# is applied."
  echo "# The SDC files were written by OpenSTA's write_sdc, one mode and corner a"
  echo "# session. Each session read the database, the SPEF, that corner's Liberty alone"
  echo "# and the project's constraints in that mode, after the clock tree, as the"
  echo "# sign-off does at each corner. Clocks are propagated. A port delay that the"
  echo "# constraints set against the mean clock arrival names the register clock pin"
  echo "# nearest that mean at the file's own corner (-reference_pin), the pin that the"
  echo "# sign-off picks there, so a file holds at its own corner only. The files need"
  echo "# none of the project's Tcl variables or procedures. Each was read back by OpenSTA"
  echo "# alone, in a session of its own at its own corner, on the logic netlist and the"
  echo "# SPEF without a warning, and gave the same worst and total slack and the same"
  echo "# slack sums over endpoints and ports as the constraints at that corner."
  echo "# The partition's SDC is its own sign-off set, with drivers on its inputs."
  echo "# The partition's LEF and Liberty are copies of the abstract that make channel-views"
  echo "# wrote from the partition's database, one corner a session."
  echo "# The spare listings name every spare and tie cell of a level with its place"
  echo "# (x and y of the lower-left corner, as in DEF) and each input's net and source."
  echo "# Every input was found tied to its own cluster's tie cell, or on core_clk's tree,"
  echo "# the scan-enable net or a scan chain for the flops."
  if [ -n "${SPARES_USED:-}" ]; then
    echo "# The top's spares named in $(basename "$SPARES_USED"), which a change has wired, are marked"
    echo "# used and were listed without the tie check."
  fi
  echo "# The cluster files give each cluster's centroid over its cells' centres, and the"
  echo "# maps number the clusters."
  while read -r note; do
    echo "# GDS: $note."
  done < "$run/gds_notes.txt"
  echo "#"
  printf "file\tview\tbytes\tsha256\tcommit\tdatabase\tdatabase_modified\n"
  for file in "${files[@]}"; do
    database=$CHANNEL_DB
    [[ $file == bsf_top* ]] && database=$TOP_DB
    printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\n" "$file" "$(view "$file")" "$(stat -c %s "$stage/$file")" \
      "$(sha256sum "$stage/$file" | cut -d ' ' -f 1)" "$commit" "$(realpath "$database")" \
      "$(date -r "$database" +%Y-%m-%dT%H:%M:%S%z)"
  done
} > "$stage/MANIFEST"

rm -rf "$views"
mv "$stage" "$views"
cat "$views/MANIFEST"
echo "VIEWS PASS ${#files[@]} views in $views ($((SECONDS - started)) s)"
