#!/bin/bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: tools/grade_bench.sh BENCH LIMITS OUT_DIR [NAME]"
  exit 1
fi
bench=$(realpath "$1")
limits=$(realpath "$2")
out=$(realpath -m "$3")
shown=$3
name=${4:-toroa_dtl_1200}
cd "$(dirname "$0")/.."
mkdir -p "$out"
rm -f "$out"/*.log

# bars of the bench figures and the core_a period, from the limits
python3 - "$limits" "$bench" > "$out/bars.txt" <<'EOF' || { echo "MISS ${name}_bench  cannot read $limits or $bench"; exit 1; }
import re
import sys
import tomllib

limits = tomllib.load(open(sys.argv[1], "rb"))
for goal in limits.get("goal", []):
    if goal["figure"].startswith("bench_"):
        kind = "min" if "min" in goal else "max"
        print("bar", goal["figure"][len("bench_"):], kind, goal[kind])
periods = [clock["period_ns"] for clock in limits["timing"]["clock"]
           if "core_a" in clock["name"] and "perf" in clock["modes"]]
print("period core_a", periods[0])
text = open(sys.argv[2]).read()
high = re.search(r"localparam real CORE_A_HIGH_NS = ([0-9.]+);", text)
low = re.search(r"localparam real CORE_A_LOW_NS = ([0-9.]+);", text)
print("period bench", float(high.group(1)) + float(low.group(1)))
EOF
core_period=$(awk '$1 == "period" && $2 == "core_a" {print $3}' "$out/bars.txt")
bench_period=$(awk '$1 == "period" && $2 == "bench" {print $3}' "$out/bars.txt")
echo "core_a period: $core_period ns in $(basename "$limits"), $bench_period ns in $(basename "$bench")"
if ! awk -v a="$core_period" -v b="$bench_period" 'BEGIN {exit !(a > 0 && b > 0.99 * a && b < 1.01 * a)}'; then
  echo "MISS ${name}_bench  the bench clocks core_a at $bench_period ns, not within 1% of $core_period ns"
  exit 1
fi

python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$out/cells.v" > /dev/null || exit 1
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
helpers=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if not f.endswith("/toroa_dtl_tb.sv")))')

# The core mux, the cfg phase register and the synchronizers start from
# random two-state values, as in sign-off's bench, because from x the mux
# token never resolves and the cfg phase never becomes known.
run_bench() {
  local test=$1
  local start=$SECONDS
  timeout 600 poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -v "$out/cells.v" \
    -v rtl/macros/fakeram7_256x256.v -v rtl/macros/fakeregfile_64x64.v $rtl $helpers "$bench" \
    --top toroa_dtl_tb --seed 1 --two-state=random:1 --two-state-module dtl_coremux --two-state-module dtl_sync \
    --two-state-module dtl_clkgen +test=$test > "$out/$test.log" 2>&1
  local code=$?
  echo "FIGURE ${test}_run_s $((SECONDS - start)) s"
  grep -h "^run $test:" "$out/$test.log"
  if [ $code -ne 0 ] || grep -q "BENCH FAIL" "$out/$test.log" || [ "$(tail -1 "$out/$test.log")" != "BENCH PASS" ]; then
    grep -m5 -h "BENCH FAIL\|rror" "$out/$test.log"
    echo "MISS ${name}_bench_$test  the $test run failed (simulator exit $code), see $shown/$test.log"
    return 1
  fi
}

# A figure of the bench against its bar, where the limits give one: exit 1
# when it is over the bar, 2 when it is missing or unreadable.
figure() {
  local test=$1
  local key=$2
  local unit=$3
  local value
  value=$(awk -v key="$key" '$1 == "FIGURE" && $2 == key {print $3}' "$out/$test.log")
  if ! [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "MISS ${name}_bench_$test  no figure $key in $shown/$test.log"
    return 2
  fi
  echo "FIGURE $key $value $unit"
  if ! grep -q "^bar $key " "$out/bars.txt"; then
    echo "MISS ${name}_bench_$test  no bar for bench_$key in $(basename "$limits")"
    return 2
  fi
  awk -v key="$key" -v value="$value" '
    $1 == "bar" && $2 == key && $3 == "min" && value + 0 < $4 + 0 {exit 1}
    $1 == "bar" && $2 == key && $3 == "max" && value + 0 > $4 + 0 {exit 1}' "$out/bars.txt"
}

status=0
total_start=$SECONDS

# sustained workload
if run_bench workload; then
  window=$(grep -h "^decoder_rate_pct window: " "$out/workload.log")
  window_beats=$(echo "$window" | sed -n 's/.* ns, \([0-9.]*\) tile pixels, \([0-9]*\) beats .*/\2 \1/p' |
    awk '$2 > 0 {printf "%.3f", 16 * $1 / $2}')
  case_beats=$(awk '$1 == "frame" {for (i = 1; i <= NF; i++) column[$i] = i} $1 == "0" {print $column["beats_per_tile"]}' \
    tests/cases/workload/stats.txt)
  # the port carries one beat a ns, and the decoder takes a quarter tile a core cycle
  bound=$(awk -v period="$core_period" 'BEGIN {printf "%.2f", 1.0 / (4.0 / 16.0 / period)}')
  if [ -z "$window_beats" ] || [ -z "$case_beats" ]; then
    echo "MISS ${name}_bench_workload  beats per tile not found in $shown/workload.log or the case's stats.txt"
    status=1
  else
    echo "FIGURE workload_window_beats_per_tile $window_beats beats"
    echo "FIGURE workload_case_beats_per_tile $case_beats beats"
    echo "FIGURE port_bound_beats_per_tile $bound beats"
    grep -h "^decoder_rate_pct window " "$out/workload.log"
    if grep -q "^decoder_rate_pct window trimmed" "$out/workload.log"; then
      echo "NOTE decoder_rate  no tile beat was refused in the window, so the walker and the fabric set the rate, not the decoder"
    fi
    rate=$(awk '$1 == "FIGURE" && $2 == "decoder_rate_pct" {print $3}' "$out/workload.log")
    figure workload decoder_rate_pct %
    case $? in
      0) echo "PASS decoder_rate  $rate% at $core_period ns, workload at $case_beats beats per tile with header beats (port bound $bound)" ;;
      1) echo "MISS ${name}_decoder_rate  $rate% at $core_period ns, workload at $case_beats beats per tile with header beats (port bound $bound)"
         status=1 ;;
      *) status=1 ;;
    esac
  fi
  figure workload scanout_rate_pct %
  case $? in
    0) echo "PASS scanout_rate" ;;
    1) echo "MISS ${name}_scanout_rate  $(awk '$1 == "FIGURE" && $2 == "scanout_rate_pct" {print $3}' "$out/workload.log")% at $core_period ns"
       status=1 ;;
    *) status=1 ;;
  esac
else
  status=1
fi

# 10 us fabric stalls in perf with rotation; the run itself fails on STATUS.UNDERFLOW
if run_bench stall; then
  grep -h "^stall [12] from" "$out/stall.log"
  echo "PASS stall  no underflow across two 10 us fabric stalls"
else
  status=1
fi

# perf to low and back; the run fails on a cfg_clk_out phase under 0.399 ns
if run_bench modeswitch; then
  result=PASS
  for key in switch_to_low_ns switch_to_perf_ns; do
    figure modeswitch $key ns || result=MISS
  done
  if [ $result = PASS ]; then
    echo "PASS modeswitch  both switches within their bars, no cfg_clk_out phase under 0.399 ns"
  else
    echo "MISS ${name}_bench_modeswitch  a switch over its bar or not measured, see $shown/modeswitch.log"
    status=1
  fi
else
  status=1
fi

echo "FIGURE grade_bench_total_s $((SECONDS - total_start)) s"
exit $status
