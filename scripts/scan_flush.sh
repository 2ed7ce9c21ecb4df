#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh    Scan shift simulation of every chain on the final netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${ODB:-build/pangani_wpc/6_final.odb}
chains=${SCAN_REPORT:-build/pangani_wpc/reports/scan_chains.rpt}
out=${CHECKS_DIR:-build/checks}/scan
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan_flush: $*"
  exit 1
}

[ -f "$odb" ] || fail "$odb does not exist"
[ -f "$chains" ] || fail "$chains does not exist"
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlist of the database
# ----------------------------------------------------------------------------

cat >"$out/write_netlist.tcl" <<EOF
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/pangani_wpc.v
EOF
timeout 600 openroad -exit -no_init -no_splash "$out/write_netlist.tcl" >"$out/netlist.log" 2>&1 \
  || fail "no netlist written from $odb (see $out/netlist.log)"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Functions come from the kit's Liberty. Each flop output changes 50 ps
# after its edge, because the zero-delay clock tree would otherwise let a
# flop see its neighbour's new value on the same edge.
libraries=""
for vt in ${ASAP7_USE_VT:-LVT RVT SLVT}; do
  for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
              OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
              SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$lib_dir/asap7sc7p5t_$file" ] || fail "$lib_dir/asap7sc7p5t_$file does not exist"
    libraries+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$file; "
  done
done
yosys -q -p "$libraries write_verilog -noattr $out/liberty_cells.v" >"$out/cells.log" 2>&1 \
  || fail "no cell models made from the Liberty files (see $out/cells.log)"
{
  echo '`timescale 1ns/1ps'
  sed 's/ <= / <= #0.05 /' "$out/liberty_cells.v"
} >"$out/cells.v"

# The Liberty leaves the clock gates without a function, so each one used
# takes the behavioural model under its own name.
for gate in $(grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$out/pangani_wpc.v" | sort -u); do
  sed "s/ICGx2_ASAP7_75t_L/$gate/" tests/xcheck/icg_model.v
done >"$out/clock_gates.v"

# ----------------------------------------------------------------------------
# Chain lengths from the stitching report
# ----------------------------------------------------------------------------

lengths=$(awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {printf "+length%d=%d ", $1, $3}' "$chains")
[ "$(wc -w <<<"$lengths")" -eq 8 ] || fail "expected 8 chains in $chains, read: $lengths"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb \
  tests/scan/scan_flush_tb.sv "$out/pangani_wpc.v" "$out/cells.v" "$out/clock_gates.v" \
  macros/fakeram_256x64.v macros/fakeregfile_128x64.v >"$out/build.log" 2>&1 \
  || fail "the simulation does not build (see $out/build.log)"

timeout 1200 vvp -n "$out/scan_flush.vvp" $lengths | tee "$out/run.log" || true
grep -q '^PASS scan_flush' "$out/run.log" && exit 0
grep -q '^FAIL scan_flush' "$out/run.log" || fail "the simulation ended without a verdict (see $out/run.log)"
exit 1
