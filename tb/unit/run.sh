#!/usr/bin/env bash
# Build and run the top level's unit checks in the simulator.
# Usage: tb/unit/run.sh [OUTPUT_DIR], from the repository root.
set -euo pipefail

out=${1:-build/rtl_top/unit}
mkdir -p "$out"
status=0

for test in tb_window_path tb_engine_smoke; do
  echo "== $test: building"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    --top-module "$test" -f "tb/unit/$test.f" --Mdir "$out/$test" > "$out/$test.build.log" 2>&1 || {
    echo "== $test: build failed, see $out/$test.build.log"
    status=1
    continue
  }
  echo "== $test: running"
  "$out/$test/V$test" | tee "$out/$test.log"
  grep -q "^$test PASS" "$out/$test.log" || status=1
done

exit $status
