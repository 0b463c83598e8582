#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=build/ctrl/unit
mkdir -p "$out"
passed=0
failed=0

run() {
  local name=$1 list=$2 top=$3
  shift 3
  if timeout 900 poppy sim -f "tests/unit/ctrl/$list" --top "$top" "$@" > "$out/$name.log" 2>&1 \
      && grep -q "^PASS $top" "$out/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
}

for seed in 1 2 3; do
  run "regs_seed$seed" regs.f tb_regs --seed "$seed" "+seed=$seed"
  run "flush_perf_seed$seed" flush.f tb_flush --seed "$seed" "+seed=$seed"
  run "flush_low_seed$seed" flush.f tb_flush --seed "$seed" "+seed=$seed" +low
  run "clkgen_seed$seed" clkgen.f tb_clkgen --seed "$seed" "+seed=$seed" \
    "--two-state=random:$seed" --two-state-module dtl_coremux --two-state-module dtl_sync \
    --two-state-module dtl_clkgen
  run "clkgen_slow_b_seed$seed" clkgen.f tb_clkgen --seed "$seed" "+seed=$seed" +slow_b \
    "--two-state=random:$seed" --two-state-module dtl_coremux --two-state-module dtl_sync \
    --two-state-module dtl_clkgen
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
