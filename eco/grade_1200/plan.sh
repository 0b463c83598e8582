#!/bin/bash
# Swap plan of the 1,200 MHz grade: setup passes at SS in perf, each followed
# by hold at FF in perf, low and scan_shift with every swap applied. A
# proposed cell whose hold slack falls under the limit in any mode is
# dropped and never proposed again.
# usage: plan.sh DEF SPEF WORK_DIR PLAN_FILE
set -u
def=$1
spef=$2
work=$3
plan=$4
here=$(cd "$(dirname "$0")" && pwd)
target=${PLAN_TARGET:-28}
hold_limit=${PLAN_HOLD_LIMIT:-8.6}
report_limit=${PLAN_REPORT_LIMIT:-25}
rounds=${PLAN_ROUNDS:-4}
threads=${PLAN_THREADS:-2}
export CORE_A_PERIOD=${CORE_A_PERIOD:?CORE_A_PERIOD must be set}

mkdir -p "$work"
: > "$work/swaps.txt"
: > "$work/excluded.txt"

session() {
  local log=$1
  shift
  if ! env "$@" TIMING_DEF="$def" TIMING_SPEF="$spef" PLAN_TARGET=$target PLAN_HOLD_LIMIT=$hold_limit PLAN_REPORT_LIMIT=$report_limit \
      timeout 3600 openroad -no_splash -exit -threads "$threads" "$here/plan.tcl" > "$log" 2>&1; then
    echo "plan: session failed, see $log"
    return 1
  fi
  if grep -q "^ERROR\|^Error" "$log"; then
    grep -h "^ERROR\|^Error" "$log"
    return 1
  fi
  grep -h "^plan:" "$log"
}

# hold at FF before any swap
for mode in perf low scan_shift; do
  session "$work/hold_${mode}_before.log" TIMING_MODE=$mode TIMING_CORNER=fast PLAN_ROLE=hold \
    PLAN_SWAPS=/dev/null PLAN_PROPOSED=/dev/null PLAN_OUT="$work/hold_${mode}_before.txt" > "$work/hold_${mode}_before.out" &
done

for round in $(seq 1 "$rounds"); do
  report=()
  [ "$round" = 1 ] && report=(PLAN_REPORT="$work/first")
  session "$work/setup_$round.log" TIMING_MODE=perf TIMING_CORNER=slow PLAN_ROLE=setup "${report[@]}" \
    PLAN_SWAPS="$work/swaps.txt" PLAN_EXCLUDE="$work/excluded.txt" PLAN_OUT="$work/proposed_$round.txt" || exit 1
  if [ ! -s "$work/proposed_$round.txt" ]; then
    echo "plan: round $round proposes nothing"
    break
  fi
  cat "$work/swaps.txt" "$work/proposed_$round.txt" > "$work/all_$round.txt"
  status=0
  for mode in perf low scan_shift; do
    session "$work/hold_${mode}_$round.log" TIMING_MODE=$mode TIMING_CORNER=fast PLAN_ROLE=hold \
      PLAN_SWAPS=/dev/null PLAN_PROPOSED="$work/all_$round.txt" PLAN_OUT="$work/hold_${mode}_$round.txt" &
  done
  for job in $(jobs -p); do
    wait "$job" || status=1
  done
  [ $status = 0 ] || exit 1
  # a cell under the limit in any mode is dropped
  cat "$work"/hold_*_"$round".txt | awk -v limit="$hold_limit" '$3 < limit {print $1}' | sort -u > "$work/rejected_$round.txt"
  sort -u "$work/rejected_$round.txt" "$work/excluded.txt" -o "$work/excluded.txt"
  awk -v rejected="$work/rejected_$round.txt" 'FILENAME == rejected {drop[$1] = 1; next} !($1 in drop)' \
    "$work/rejected_$round.txt" "$work/proposed_$round.txt" >> "$work/swaps.txt"
  echo "plan: round $round proposed $(wc -l < "$work/proposed_$round.txt"), dropped for hold $(wc -l < "$work/rejected_$round.txt"), swaps $(wc -l < "$work/swaps.txt")"
  if [ ! -s "$work/rejected_$round.txt" ] && grep -q "plan: 0 endpoints under .* after this pass" "$work/setup_$round.log"; then
    break
  fi
done

for job in $(jobs -p); do
  wait "$job" || exit 1
done

# the plan as taken, timed once more at SS
session "$work/setup_final.log" TIMING_MODE=perf TIMING_CORNER=slow PLAN_ROLE=setup PLAN_REPORT="$work/final" \
  PLAN_SWAPS="$work/swaps.txt" PLAN_EXCLUDE="$work/excluded.txt" PLAN_OUT="$work/proposed_final.txt" || exit 1
{
  for mode in perf low scan_shift; do
    echo "# hold at FF in $mode before the swaps: $(grep -h -o 'worst hold .*' "$work/hold_${mode}_before.log")"
    echo "# hold at FF in $mode with every swap: $(grep -h -o 'worst hold .*' "$work/hold_${mode}_$(ls "$work" | sed -n 's/^hold_'$mode'_\([0-9]*\)\.txt$/\1/p' | sort -n | tail -1).log")"
  done
  sort "$work/swaps.txt" | awk '{print "swap", $1, $2, $3}'
} > "$plan"
echo "plan: $(grep -c '^swap' "$plan") swaps in $plan"
