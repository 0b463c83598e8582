#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

good_def=${GOOD_DEF:-build/layout/3_place.def}
pdn_database=${PDN_DATABASE:-build/layout/2_pdn.odb}
area_record=${AREA_RECORD:-build/layout/1_floorplan_area.txt}
work=${CI_FAULTS_DIR:-build/ci_faults}
early_jobs=${EARLY_JOBS:-2}
layout_command=${LAYOUT_COMMAND:?LAYOUT_COMMAND names the layout tool and its thread count}
faults=tests/ci_faults

for input in "$good_def" "$pdn_database" "$area_record"; do
  if [ ! -f "$input" ]; then
    echo "ci-faults: $input is missing, run make place first"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

caught=0
missed=0

# A case counts as caught only when the step exits 1 and prints the line
# that names the fault, so that a crash or an unrelated miss is not taken
# for it.
expect_failure() {
  local name=$1 step=$2 status=$3 log=$4 pattern=$5
  local line
  line=$(grep -m 1 -E "$pattern" "$log")
  if [ "$status" -eq 1 ] && [ -n "$line" ]; then
    caught=$((caught + 1))
    echo "caught  $name  by $step: $line"
  else
    missed=$((missed + 1))
    echo "MISSED  $name  $step exited $status without a line matching '$pattern', see $log"
  fi
}

# placed layout: the good one passes, each planted fault fails
check_layout() {
  python3 scripts/check_layout.py "$1" --settings flow/settings.tcl --area "$area_record" > "$2" 2>&1
}

check_layout "$good_def" "$work/good.log"
if [ $? -ne 0 ]; then
  echo "ci-faults: check-layout fails on $good_def itself, see $work/good.log"
  exit 1
fi
echo "good    $good_def  passes check-layout: $(tail -1 "$work/good.log")"

while read -r name pattern; do
  [ -z "$name" ] && continue
  if ! python3 "$faults/bad_def.py" "$name" "$good_def" "$work/$name.def"; then
    missed=$((missed + 1))
    echo "MISSED  $name  the bad DEF could not be written"
    continue
  fi
  check_layout "$work/$name.def" "$work/$name.log"
  expect_failure "$name" check-layout $? "$work/$name.log" "$pattern"
  rm -f "$work/$name.def"
done <<'EOF'
macro_overlap       ^FAIL  u_banks.g_bank\[1\].* clear of u_banks.g_bank\[0\]
macro_off_site      ^FAIL  u_banks.g_bank\[2\].* on the site grid
macro_off_track     ^FAIL  u_banks.g_bank\[2\].* signal pins on M4 tracks
macro_outside_core  ^FAIL  u_rdfifo.u_ram.g_half\[0\].* inside the core
macro_orientation   ^FAIL  u_banks.g_bank\[5\].* orientation S
macro_keepout       ^FAIL  no cell in a macro halo \(1 found
supply_macro_pin    ^FAIL  19 of 20 macro supply pins on their supply net
supply_cell_pin     ^FAIL  .* cell supply pins on their supply net
supply_macro_grid   ^FAIL  u_banks.g_bank\[3\].* supply pins reach the grid
EOF

# constraints: a patched copy, read by the placement stage and by the early
# sign-off
# The copy of the configuration keeps the main mode alone, which holds each
# run to about five minutes. Its report then also fails on what leaving LOW
# and scan shift out breaks (scan_en held, limits that bind no mode), so
# each case looks for the line that names its own fault.
constraint_copy() {
  local name=$1
  mkdir -p "$work/$name"
  cp -r constraints "$work/$name/"
  if ! patch -s -p1 -d "$work/$name" < "$faults/$name.patch"; then
    echo "ci-faults: $faults/$name.patch does not apply to constraints/"
    exit 1
  fi
  python3 - "$work/$name" <<'PYTHON'
import re
import sys

work = sys.argv[1]
text = open('signoff/toroa_dtl.toml').read()
for mode in re.findall(r'\[\[mode\]\]\n(?:[^\[\n].*\n)*', text):
    main = 'name = "perf"' in mode
    text = text.replace(mode, mode.replace('"constraints/', f'"{work}/constraints/') if main else '')
open(f'{work}/toroa_dtl.toml', 'w').write(text)
PYTHON
}

early() {
  local name=$1
  signoff run "$work/$name/toroa_dtl.toml" --early "$good_def" --out "$work/$name/early" -j "$early_jobs" \
    > "$work/$name/early.log" 2>&1
}

name=unconstrained_output
constraint_copy $name
mkdir -p "$work/$name/layout"
ln -s "$(realpath "$pdn_database")" "$work/$name/layout/2_pdn.odb"
LAYOUT_DIR="$work/$name/layout" LAYOUT_SDC="$work/$name/constraints/flow.sdc" \
  $layout_command -no_splash -exit -log "$work/$name/place.log" flow/place.tcl > /dev/null 2>&1
expect_failure $name "the placement stage" $? "$work/$name/place.log" "constraints leave endpoints .* untimed"
rm -f "$work/$name"/layout/3_1_global.*
early $name
expect_failure $name "the early sign-off (constrained)" $? "$work/$name/early.log" "fail endpoints/perf: .*pix_eol"

name=unmatched_exception
constraint_copy $name
early $name
status=$?
expect_failure $name "the early sign-off (sdc)" $status "$work/$name/early.log" "fail read/perf: .*release_grey\\*' not found"
expect_failure $name "the early sign-off (exceptions)" $status "$work/$name/early.log" "fail paths: .*match no path"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
