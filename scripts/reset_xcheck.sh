#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/checks/xcheck
mkdir -p "$out"
cd "$root"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

clock_gate_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$clock_gate_model" ] || fail "no clock gate model at $clock_gate_model"
command -v iverilog >/dev/null || fail "iverilog is not installed"

# compile
sources="rtl/tpd_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tpd_pkg.sv$') tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_64x64.sv"
iverilog -g2012 -o "$out/xcheck.vvp" -s tpd_xcheck_tb $sources "$clock_gate_model" tests/xcheck/tpd_xcheck_tb.sv > "$out/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog exits with $status, see $out/compile.log"

# Icarus widens the sensitivity of always_comb blocks with constant part selects and drops
# the kit's ifnone edge paths; neither changes zero-delay behaviour, anything else fails
unexpected=$(grep -iE 'error|sorry|warning' "$out/compile.log" \
  | grep -v 'sorry: constant selects in always_\* processes are not fully supported' \
  | grep -v 'sorry: ifnone with an edge-sensitive path is not supported')
[ -z "$unexpected" ] || fail "unexpected compiler messages: $(echo "$unexpected" | head -3)"

# simulate
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exits with $status, see $out/simulation.log"
grep -q '^XCHECK PASS' "$out/simulation.log" || fail "$(grep -m1 -E '^(unknown|read .* not complete|XCHECK FAIL)' "$out/simulation.log" || echo "no verdict"), see $out/simulation.log"
grep '^XCHECK PASS' "$out/simulation.log"
