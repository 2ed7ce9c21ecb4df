#!/usr/bin/env bash
# ============================================================================
# bench_taps.sh    Testbench runs at other tap counts
# ============================================================================
# The bench may not override parameters, so each tap count gets a copy of
# the RTL with another default T. The bench reads T from the ID register.
# Usage: scripts/bench_taps.sh [T ...]   (default: 12 16)
set -euo pipefail
cd "$(dirname "$0")/.."

taps=("$@")
[ ${#taps[@]} -gt 0 ] || taps=(12 16)
runs=(workload lms saturate registers)
status=0

for t in "${taps[@]}"; do
  out=build/bench_taps/t$t
  rm -rf "$out"
  mkdir -p "$out/rtl"
  files=()
  for f in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    cp "$f" "$out/rtl/"
    files+=("$out/rtl/$(basename "$f")")
  done
  sed -i "s/parameter int T = [0-9]*/parameter int T = $t/" "$out/rtl/pangani_wpc.sv"
  grep -q "parameter int T = $t" "$out/rtl/pangani_wpc.sv" || { echo "TAPS FAIL: T=$t not set"; exit 1; }

  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --prefix Vbench \
    --top-module pangani_wpc_tb -o bench --x-initial unique --x-assign unique \
    --Mdir "$out/obj" tests/xcheck/icg_model.v macros/fakeram_256x64.v \
    macros/fakeregfile_128x64.v "${files[@]}" model/wpc_ref_model.sv tb/pangani_wpc_tb.sv \
    >"$out/build.log" 2>&1 || { echo "TAPS FAIL: T=$t does not build"; status=1; continue; }
  make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 >"$out/compile.log" 2>&1 \
    || { echo "TAPS FAIL: T=$t does not compile"; status=1; continue; }

  for run in "${runs[@]}"; do
    if timeout 120 "$out/obj/bench" +test=$run +period_ns=1.0 >"$out/$run.log" 2>&1 \
       && grep -q '^BENCH PASS' "$out/$run.log" && ! grep -q 'BENCH FAIL' "$out/$run.log"; then
      echo "TAPS PASS: T=$t test=$run"
    else
      echo "TAPS FAIL: T=$t test=$run, see $out/$run.log"
      status=1
    fi
  done
done
exit $status
