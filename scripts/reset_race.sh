#!/usr/bin/env bash
# Reset race testbench (tb/pelite_bpc_race_tb.sv) on Verilator, over several
# seeds. It reaches inside the design, so it runs here and not in the
# sign-off's bench. RTL_DIR picks another RTL, to see the test fail on one.
set -euo pipefail

rtl=${RTL_DIR:-rtl}
out=${1:-build/checks/reset_race}
seeds=${RACE_SEEDS:-10}
mkdir -p "$out"
rm -rf "$out/obj" "$out"/*.log

sources=$(ls "$rtl"/*.v 2>/dev/null) || {
  echo "RESET RACE FAIL: no RTL in $rtl"
  exit 1
}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Build. The kit's SRAM model with its messages off; the few cells that the
# RTL instantiates by their Liberty functions.
sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$out/sram_model.v"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module pelite_bpc_race_tb --Mdir "$out/obj" -o race -j "${RACE_THREADS:-4}" -Itb \
    tb/pelite_bpc_tb_pkg.sv tb/pelite_bpc_tb.sv tb/pelite_bpc_race_tb.sv $sources \
    tests/formal/clock_gate_model.v tests/formal/clock_select_model.v tests/reset_race/mux2_model.v \
    "$out/sram_model.v" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "RESET RACE FAIL: the bench does not build"
  exit 1
fi

# Runs
failed=0
for seed in $(seq 1 "$seeds"); do
  log=$out/seed_$seed.log
  "$out/obj/race" +verilator+seed+$seed +seed=$seed +test=reset_race +period_ns=12.5 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL\|^ERROR" "$log"; then
    echo "seed $seed: pass ($(grep -c "" "$log") lines)"
  else
    echo "seed $seed: FAIL"
    grep -m 3 "ERROR\|FAIL" "$log" || tail -3 "$log"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo "RESET RACE FAIL: $rtl"
  exit 1
fi
echo "RESET RACE PASS: $rtl, $seeds seeds"
