#!/usr/bin/env bash
# Build and run the partition unit testbench in Verilator.
# Usage: tb/unit/run_coil_group.sh [PACKAGE] [OUTPUT_DIR] [SEED], from the repository root.
# PACKAGE defaults to rtl/lib/kspace_pkg.sv; a copy with another LANES runs that size.
set -euo pipefail

package=${1:-rtl/lib/kspace_pkg.sv}
out=${2:-build/rtl_group/unit}
seed=${3:-1}
mkdir -p "$out"

echo "== coil_group unit: building with $package"
verilator --binary --timing -j 4 -Wall -Wno-fatal -Wno-INITIALDLY \
  --x-assign unique --x-initial unique \
  --top-module coil_group_unit_tb --Mdir "$out/obj" \
  rtl/group/coil_group.vlt "$package" rtl/lib/clock_gate.sv rtl/group/*.sv \
  tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram7_256x32.sv \
  tb/unit/coil_group_unit_tb.sv > "$out/build.log" 2>&1 || {
  echo "== coil_group unit: build failed, see $out/build.log"
  exit 1
}

echo "== coil_group unit: running, seed $seed"
"$out/obj/Vcoil_group_unit_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" | tee "$out/run.log"
grep -q "^unit: PASS" "$out/run.log"
