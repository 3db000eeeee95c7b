#!/bin/bash
# Hand-written mutants of the control logic
set -uo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(realpath "${1:?usage: scripts/mutants.sh SOURCE [SCRATCH]}")
scratch=$(realpath -m "${2:-$project/build/mutants}")
patches=("$source_dir"/tests/mutants/*.patch)
if [ ! -e "${patches[0]}" ]; then
  echo "mutants: no patches in $source_dir/tests/mutants"
  exit 1
fi

# Copy rtl/ and tb/ of the source, and apply a patch if one is given
prepare() {
  local copy=$1 patch=${2:-}
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$source_dir/tb" "$copy/" || return 1
  if [ -n "$patch" ]; then
    patch -p1 -s -d "$copy" --batch --no-backup-if-mismatch < "$patch" || return 1
  fi
}

# Run the bench and print the exit status of the simulation
bench() {
  local copy=$1 run=$2
  ${MAKE:-make} -s -C "$project" -f scripts/mutants.mk mutant-bench MUTANT_SOURCE="$source_dir" MUTANT_COPY="$copy" \
    MUTANT_RUN="$run" MUTANT_LOG="$copy/$run.log" >/dev/null 2>&1 || { echo "make"; return; }
  cat "$copy/$run.log.status" 2>/dev/null || echo "none"
}

# The bench's own error lines, with every token that holds a digit masked
errors_of() {
  grep -E '^ERROR @[0-9]+:' "$1" | sed -E 's/^ERROR @[0-9]+: //; s/[^ ]*[0-9][^ ]*/#/g' | sort -u
}

# Runs named on a "runs:" line of the patch, else the serial run
runs_of() {
  local runs
  runs=$(sed -n 's/^runs: *//p' "$1" | head -1)
  echo "${runs:-serial}"
}

start=$SECONDS
baseline_failed=0

# Baseline on the unpatched source
declare -A base_errors
runs=$(for patch in "${patches[@]}"; do runs_of "$patch"; done | tr ' ' '\n' | sort -u)
for run in $runs; do
  copy="$scratch/baseline"
  prepare "$copy" || { echo "mutants: cannot copy $source_dir"; exit 1; }
  sim_status=$(bench "$copy" "$run")
  log="$copy/$run.log"
  if grep -q '^BENCH PASS' "$log" 2>/dev/null && [ "$sim_status" = 0 ]; then
    echo "baseline  $run  BENCH PASS"
  elif grep -q '^BENCH \(PASS\|FAIL\)' "$log" 2>/dev/null; then
    echo "baseline  $run  $(grep -m1 '^BENCH' "$log"), simulation status $sim_status, failed cases:"
    grep -E '^test .* FAILED' "$log" | sed -E 's/^test ([^:]*):.*/  \1/'
    baseline_failed=1
  else
    echo "baseline  $run  no verdict (simulation status $sim_status), see $log"
    exit 1
  fi
  base_errors[$run]=$(errors_of "$log"; [ "$sim_status" = 1 ] && echo "simulation status 1")
done

# A mutant is killed by a bench error or a failed assertion that the baseline does not show. With a passing
# baseline that is a run ending in BENCH FAIL or a failed assertion.
killed=0
survived=0
listed=0
broken=0
for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  copy="$scratch/$name"
  if ! prepare "$copy" "$patch"; then
    echo "$name  -  error: the patch does not apply"
    broken=$((broken + 1))
    continue
  fi
  verdict=survived
  for run in $(runs_of "$patch"); do
    sim_status=$(bench "$copy" "$run")
    log="$copy/$run.log"
    if ! grep -q '^BENCH \(PASS\|FAIL\)' "$log" 2>/dev/null; then
      verdict="error: no verdict, simulation status $sim_status, see $log"
      break
    fi
    new=$(comm -13 <(echo "${base_errors[$run]}" | sort -u) \
      <({ errors_of "$log"; [ "$sim_status" = 1 ] && echo "simulation status 1"; } | sort -u))
    if [ -n "$new" ]; then
      verdict="killed: $(echo "$new" | head -1)"
      break
    fi
  done
  # A survivor that its patch lists as equivalent at the ports, with the reason, is reported but does not fail
  if [ "$verdict" = survived ] && grep -q '^equivalent at the ports:' "$patch"; then
    verdict="survived, listed as equivalent at the ports"
  fi
  echo "$name  $run  $verdict"
  case $verdict in
    killed*) killed=$((killed + 1)) ;;
    survived) survived=$((survived + 1)) ;;
    survived,*) listed=$((listed + 1)) ;;
    *) broken=$((broken + 1)) ;;
  esac
done

echo "mutants: ${#patches[@]} mutants, $killed killed, $survived survived, $listed listed as equivalent," \
  "$broken errors, $((SECONDS - start)) s"
if [ $baseline_failed -ne 0 ] || [ $survived -ne 0 ] || [ $broken -ne 0 ]; then
  reasons=""
  [ $baseline_failed -eq 0 ] || reasons="$reasons, the unpatched source fails"
  [ $survived -eq 0 ] || reasons="$reasons, $survived survived"
  [ $broken -eq 0 ] || reasons="$reasons, $broken could not be judged"
  echo "mutants: FAIL (${reasons#, })"
  exit 1
fi
echo "mutants: PASS"
