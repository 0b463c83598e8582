#!/bin/bash
set -u
cd "$(dirname "$0")/../../tests/unit/core"
out=../../../build/core/unit
mkdir -p "$out"
failed=0

run() {
  local name=$1
  shift
  if timeout 900 poppy sim "$@" > "$out/$name.log" 2>&1 && tail -1 "$out/$name.log" | grep -q PASS; then
    echo "pass $name"
  else
    echo "FAIL $name (see build/core/unit/$name.log)"
    failed=$((failed + 1))
  fi
}

for seed in 1 2 3; do
  run "gather4_seed$seed" -f gather.f --top tb_dtl_gather -G DECODE_PIXELS=4 --seed "$seed"
  run "gather2_seed$seed" -f gather.f --top tb_dtl_gather -G DECODE_PIXELS=2 --seed "$seed"
  run "readout_seed$seed" -f readout.f --top tb_dtl_readout --seed "$seed"
  run "pixfifo_seed$seed" -f pixfifo.f --top tb_dtl_pixfifo --seed "$seed"
done

exit $((failed > 0))
