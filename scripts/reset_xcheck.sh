#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh    Four-state Icarus run: no output unknown after reset
# ============================================================================
# Usage: scripts/reset_xcheck.sh [+skip_reset]
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  tests/xcheck/reset_xcheck_tb.sv tests/xcheck/icg_model.v \
  macros/fakeram_256x64.v macros/fakeregfile_128x64.v $rtl \
  >"$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XCHECK FAIL: the simulation does not build"; exit 1; }

timeout 120 vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
