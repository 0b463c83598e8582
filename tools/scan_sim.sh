#!/bin/bash
set -u
cd "$(dirname "$0")/.."
project=$PWD
if [ $# -lt 2 ]; then
  echo "usage: tools/scan_sim.sh [--selftest] NETLIST OUT_DIR"
  exit 1
fi

if [ "${1:-}" = "--selftest" ]; then
  netlist=$2
  out=$3
  mkdir -p "$out"
  status=0
  for fault in chain-enable chain-link; do
    python3 scripts/netlist_faults.py "$netlist" "$out/$fault.v" --$fault 5 || exit 1
    if "$0" "$out/$fault.v" "$out/$fault" > "$out/$fault.log" 2>&1; then
      echo "selftest $fault: the broken chain passed"
      status=1
    else
      echo "selftest $fault: failed as expected ($(grep -m1 -h 'ERROR\|SCAN FAIL' "$out/$fault.log" "$out/$fault/sim.log" 2>/dev/null | head -1))"
    fi
  done
  exit $status
fi

netlist=$(realpath "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
models="$out/cells.v"

python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$models" || exit 1
python3 scripts/scan_chains.py "$netlist" --header "$out/chains.svh" | tee "$out/chains.txt"
if [ "${PIPESTATUS[0]}" -ne 0 ]; then
  echo "MISS scan_chains  chains could not be traced in $(basename "$netlist")"
  exit 1
fi

# Cells run without delays. Shift timing is left to the timing sign-off in
# scan_shift, so this run checks only the order and polarity of every chain.
cd "$out"
timeout 1800 poppy sim --threads 2 --build-threads 2 -nospecify -I . "$models" "$project/rtl/macros/fakeram7_256x256.v" \
  "$project/rtl/macros/fakeregfile_64x64.v" "$netlist" "$project/tests/scan/scan_shift_tb.sv" \
  --top scan_shift_tb --seed 1 > sim.log 2>&1
code=$?
grep -h "^FIGURE" sim.log
if [ $code -ne 0 ] || ! grep -q "^SCAN PASS" sim.log; then
  grep -m5 -h "SCAN FAIL\|wrong, [1-9]\|unknown$\|rror" sim.log | grep -v " 0 wrong, 0 unknown"
  echo "MISS scan_shift  $(grep -h '^FIGURE scan_chains_failed' sim.log | awk '{print $3}') of 16 chains failed in $(basename "$netlist") (simulator exit $code)"
  exit 1
fi
grep -h "^SCAN PASS" sim.log
