#!/usr/bin/env bash
set -uo pipefail
shopt -u patsub_replacement 2> /dev/null || true
cd "$(dirname "$0")/../.."

out=$(realpath -m "${MUTANTS_DIR:-build/mutants}")
list=${MUTANTS_LIST:-tests/mutants/mutants.txt}
read -r -a runs <<< "${MUTANT_RUNS:-underrun settings status stripe}"
columns=${COLUMNS:-16}
jobs=${MUTANT_JOBS:-2}

fail() {
  echo "MUTANTS FAIL $*"
  exit 1
}

# MUTANT LIST
# A line "NAME FILE" opens a mutant, "- TEXT" is the text it changes and
# "+ TEXT" the replacement.
names=()
files=()
froms=()
tos=()
[ -f "$list" ] || fail "no list $list"
while IFS= read -r line || [ -n "$line" ]; do
  case "$line" in
    ''|'#'*) ;;
    '- '*|'+ '*)
      [ ${#names[@]} -gt 0 ] || fail "text before the first mutant in $list: $line"
      if [[ $line == -* ]]; then
        froms[${#names[@]} - 1]=${line#- }
      else
        tos[${#names[@]} - 1]=${line#+ }
      fi
      ;;
    *)
      read -r name file extra <<< "$line"
      [ -n "$file" ] && [ -z "$extra" ] || fail "bad line in $list: $line"
      names+=("$name")
      files+=("$file")
      ;;
  esac
done < "$list"
[ ${#names[@]} -gt 0 ] || fail "no mutants in $list"

# MUTATED COPIES
# Every copy is made before any build, so that a list entry that does not
# match stops the script at once.
copy_rtl() {
  rm -rf "$out/$1/rtl"
  mkdir -p "$out/$1/rtl"
  cp rtl/*.sv "$out/$1/rtl/"
}

copy_rtl control
for i in "${!names[@]}"; do
  name=${names[$i]}
  file=${files[$i]}
  from=${froms[$i]:-}
  to=${tos[$i]:-}
  [ -n "$from" ] && [ -n "$to" ] && [ "$from" != "$to" ] || fail "$name: needs a - line and a different + line"
  [[ $file == rtl/* && -f $file ]] || fail "$name: $file is not a file in rtl/"
  count=$(grep -o -F -- "$from" "$file" | wc -l)
  [ "$count" -eq 1 ] || fail "$name: '$from' matches $count times in $file, not once"
  copy_rtl "$name"
  target="$out/$name/$file"
  text=$(cat "$target"; printf x)
  text=${text%x}
  printf '%s' "${text/"$from"/"$to"}" > "$target"
  ! cmp -s "$file" "$target" || fail "$name: copy unchanged"
done

# BENCH RUNS
for name in control "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  (
    start=$SECONDS
    RTL_DIR="$out/$name/rtl" BUILD_DIR="$out/$name" COLUMNS="$columns" \
      tests/run_bench.sh "${runs[@]}" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$name.status"
  ) &
done
wait

# VERDICTS
# A run that fails catches the mutant; a build that fails catches nothing.
judge() {
  local status failed
  read -r status seconds < "$out/$1.status"
  failed=$(awk '$2 == "FAIL" {print $1}' "$out/$1.log" | xargs)
  if grep -q '^build failed' "$out/$1.log"; then
    result=error
    detail="build failed, see $out/$1.log"
  elif [ "$status" -eq 0 ]; then
    result=pass
    detail=""
  elif [ -n "$failed" ]; then
    result=fail
    detail="$failed: $(grep -m 1 -o -E '(ERROR|BENCH FAIL).*' "$out/$1/c$columns/${failed%% *}.log")"
  else
    result=error
    detail="no result, see $out/$1.log"
  fi
}

judge control
printf '%-22s %-9s %4d s  %s\n' control "${result/fail/FAIL}" "$seconds" "$detail"
[ "$result" = pass ] || fail "the unmutated control does not pass"
caught=0
survived=()
errors=()
for name in "${names[@]}"; do
  judge "$name"
  case $result in
    fail) verdict=caught; caught=$((caught + 1)) ;;
    pass) verdict=survived; survived+=("$name") ;;
    *) verdict=error; errors+=("$name") ;;
  esac
  printf '%-22s %-9s %4d s  %s\n' "$name" "$verdict" "$seconds" "$detail"
done

[ ${#errors[@]} -eq 0 ] || fail "${#errors[@]} mutants did not build: ${errors[*]}"
[ ${#survived[@]} -eq 0 ] || fail "$caught of ${#names[@]} caught, survived: ${survived[*]}"
echo "MUTANTS PASS $caught of ${#names[@]} caught"
