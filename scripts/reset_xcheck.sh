#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECK_OUT:-$root/build/checks/xcheck}
mkdir -p "$out"
cd "$root"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
clock_gate_model=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$clock_gate_model" ] || fail "no clock gate model at $clock_gate_model"
for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

rtl_folder=${CHECK_RTL:-rtl}
rtl="$rtl_folder/tpd_pkg.sv $(ls "$rtl_folder"/*.sv | grep -v '/tpd_pkg.sv$' | tr '\n' ' ')"
macros="tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_64x64.sv"

# compile and simulate one form of the design, and keep its summary
simulate() {
  local form=$1 folder=$out/$2
  shift 2
  mkdir -p "$folder"
  iverilog -g2012 -o "$folder/xcheck.vvp" -s tpd_xcheck_tb "$@" $macros "$clock_gate_model" tests/xcheck/tpd_xcheck_tb.sv > "$folder/compile.log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "iverilog exits with $status, see $folder/compile.log"

  # Icarus widens the sensitivity of always_comb blocks with constant part selects and drops
  # the kit's ifnone edge paths; neither changes zero-delay behaviour, anything else fails
  unexpected=$(grep -iE 'error|sorry|warning' "$folder/compile.log" \
    | grep -v 'sorry: constant selects in always_\* processes are not fully supported' \
    | grep -v 'sorry: ifnone with an edge-sensitive path is not supported')
  [ -z "$unexpected" ] || fail "unexpected compiler messages: $(echo "$unexpected" | head -3)"

  timeout 600 vvp -n "$folder/xcheck.vvp" > "$folder/simulation.log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "vvp exits with $status, see $folder/simulation.log"
  grep -q '^XCHECK PASS' "$folder/simulation.log" \
    || fail "$(grep -m1 -E '^(unknown|read .* not complete|XCHECK FAIL)' "$folder/simulation.log" || echo "no verdict") $form, see $folder/simulation.log"
  summary=$(sed -n -E 's/^XCHECK PASS: no unknown control output in ([0-9]+) samples after both resets, (.*)$/\1 samples, \2/p' "$folder/simulation.log")
  [ -n "$summary" ] || fail "the verdict of $folder/simulation.log has an unknown form"
}

# rtl as written
simulate "with branches as written" rtl $rtl
written=$summary

# Icarus takes the else branch of an if whose condition is unknown, so a register whose reset
# sits behind such a condition looks reset there. Yosys turns every branch of the RTL into a
# multiplexer, whose output is unknown when its select is unknown and its inputs differ.
mkdir -p "$out/mux"
cat > "$out/mux/elaborate.ys" <<EOF
read_liberty -lib $kit/lib/NLDM/fakeram7_64x256.lib $kit/lib/NLDM/fakeregfile_64x64.lib $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang $rtl --top tpd
hierarchy -check -top tpd
proc
chformal -remove
memory -nomap
memory_map
pmuxtree
bmuxmap
demuxmap
opt_clean
write_verilog -noattr $out/mux/tpd.v
EOF
timeout 600 yosys -q -l "$out/mux/elaborate.log" "$out/mux/elaborate.ys" > /dev/null 2>&1
status=$?
[ $status -eq 0 ] || fail "yosys exits with $status while it writes the multiplexer form, see $out/mux/elaborate.log"

# only the asynchronous clears of the reset synchronizers may stay branches, on their ports
left=$(grep -E '^\s*if\b|\bcase[zx]?\b|\bfunction\b' "$out/mux/tpd.v" | grep -cvE '^\s*if \(!(rst_n|presetn)\) ')
[ "$left" -eq 0 ] || fail "$left branch statements are left in $out/mux/tpd.v"

simulate "with branches as multiplexers" mux "$out/mux/tpd.v"

echo "XCHECK PASS: no unknown control output after both resets, with branches as written ($written) and as multiplexers ($summary)"
