#!/bin/bash
# register unit bench of ECO 1 on the patched copy of the sources
set -u
cd "$(dirname "$0")/../.."
source_dir=${1:?patched source folder}
out=$(realpath -m "${2:?output folder}")
mkdir -p "$out"
passed=0
failed=0

for seed in 1 2 3; do
  name=regs_eco1_seed$seed
  if (cd "$source_dir" && timeout 900 poppy sim -f tests/unit/ctrl/regs.f --top tb_regs --seed "$seed" "+seed=$seed") \
      > "$out/$name.log" 2>&1 && grep -q "^PASS tb_regs" "$out/$name.log"; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
