#!/bin/bash
set -u
cd "$(dirname "$0")/.."
project=$PWD

# --clkgen-known starts the core mux's token and enable registers and the cfg
# clock's phase register low. They have no reset by design and recover from
# any two-state start, but from x the token never resolves and the phase never
# becomes known, so the check of every other register runs so.
powerup=0
if [ "${1:-}" = "--clkgen-known" ]; then
  powerup=1
  shift
fi

# The selftest starts the clock mux known, so that s_axil_rvalid is known in
# the good netlist, and expects the check to find it unknown once its
# register loses its input.
if [ "${1:-}" = "--selftest" ]; then
  netlist=$2
  out=$3
  mkdir -p "$out"
  python3 scripts/netlist_faults.py "$netlist" "$out/unknown.v" --unknown s_axil_rvalid || exit 1
  "$0" --clkgen-known netlist "$netlist" "$out/good" > "$out/good.log" 2>&1
  "$0" --clkgen-known netlist "$out/unknown.v" "$out/unknown" > "$out/unknown.log" 2>&1
  code=$?
  good=$(grep -h "^s_axil_rvalid" "$out/good/sim.log")
  bad=$(grep -h "^s_axil_rvalid" "$out/unknown/sim.log")
  echo "selftest good netlist: $good"
  echo "selftest broken netlist: $bad (exit $code)"
  case "$good/$bad/$code" in
    *"known from"*/*"unknown in"*/1) echo "selftest: failed as expected"; exit 0 ;;
    *) echo "selftest: the check did not tell the broken netlist apart"; exit 1 ;;
  esac
fi

kind=${1:-}
shift
case $kind in
  rtl)
    out=$(realpath -m "$1")
    sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${XPROP_DESIGN:-design.json}")
    sources=$(for file in $sources; do echo -n "$project/$file "; done)
    options=(--timescale 1ns/1ps -v)
    clkgen_registers=u_clkgen.u_coremux.token_a,u_clkgen.u_coremux.token_b,u_clkgen.u_coremux.enable_a,u_clkgen.u_coremux.enable_b,u_clkgen.cfg_phase
    clkgen_source=rtl
    ;;
  netlist)
    sources=$(realpath "$1")
    out=$(realpath -m "$2")
    options=(-nospecify)
    clkgen_registers='u_clkgen\.(u_coremux\.(token|enable)_[ab]|cfg_phase)\$'
    clkgen_source=$sources
    ;;
  *)
    echo "usage: tools/xprop_sim.sh [--clkgen-known] rtl OUT_DIR | netlist NETLIST OUT_DIR | --selftest NETLIST OUT_DIR"
    exit 1
    ;;
esac
mkdir -p "$out"
models="$out/cells.v"
python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$models" > /dev/null || exit 1

tops=(--top xprop_tb)
if [ $powerup -eq 1 ]; then
  python3 scripts/netlist_faults.py "$clkgen_source" "$out/powerup.sv" --powerup "$clkgen_registers" || exit 1
  sources="$sources $out/powerup.sv"
  tops+=(--top xprop_powerup)
fi

# every register and latch starts unknown, the default of the simulator
cd "$out"
timeout 1800 poppy sim --threads 2 --build-threads 2 "${options[@]}" "$models" -v "$project/rtl/macros/fakeram7_256x256.v" \
  -v "$project/rtl/macros/fakeregfile_64x64.v" $sources "$project/tests/xprop/xprop_tb.sv" \
  "${tops[@]}" --seed 1 > sim.log 2>&1
code=$?
grep -h "^[a-z_]*: \|^FIGURE" sim.log
if [ $code -ne 0 ] || ! grep -q "^XPROP PASS" sim.log; then
  unknown=$(grep -h ": unknown in\|^cfg_clk_out: first unknown\|^cfg_clk_out: wrong rate" sim.log | cut -d: -f1 | sort -u | tr '\n' ' ')
  echo "MISS xprop_$kind  unknown after reset: ${unknown:-no result} (simulator exit $code)"
  exit 1
fi
grep -h "^XPROP PASS" sim.log
