#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${CHECK_OUT:-$root/build/checks/scan}
mkdir -p "$out"
cd "$root"

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# netlist of the database, or a netlist given as NETLIST
if [ -n "${NETLIST:-}" ]; then
  netlist=$NETLIST
else
  database=${1:-build/flow/4_scan.odb}
  [ -f "$database" ] || fail "no database $database"
  netlist=$out/netlist.v
  echo "read_db $database
write_verilog $netlist" > "$out/write_netlist.tcl"
  timeout 600 openroad -exit -no_init -no_splash -threads 2 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist of $database, see $out/write_netlist.log"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"

# trace every chain back from scan_out, and write the chain table and a netlist for simulation
python3 - "$netlist" "$out" <<'EOF' || fail "$(tail -1 "$out/trace.log"), in the trace of $netlist"
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
log = open(f"{out}/trace.log", "w")
text = re.sub(r"//[^\n]*", "", open(netlist).read())
body = re.search(r"\bmodule\s+tpd\b(.*?)\bendmodule\b", text, re.S).group(1)

def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token

driver = {}
cells = {}
assigns = {}
for statement in body.split(";")[1:]:
    statement = statement.strip()
    if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
        continue
    if statement.startswith("assign"):
        left, right = statement[len("assign"):].split("=")
        assigns[net_name(left)] = net_name(right)
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not match:
        sys.exit(log.write(f"statement not understood: {statement[:200]}\n"))
    master, name, pin_text = match.group(1), net_name(match.group(2)), match.group(3)
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^(){}\s]*)\s*\)", pin_text)}
    cells[name] = (master, pins)
    for pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
        if pin in pins:
            if pins[pin] in driver:
                sys.exit(log.write(f"net {pins[pin]} is driven by {driver[pins[pin]]} and {name}\n"))
            driver[pins[pin]] = name

for net in assigns:
    if net in driver:
        sys.exit(log.write(f"net {net} is driven by {driver[net]} and an assign\n"))

def through_assigns(net):
    while net in assigns:
        net = assigns[net]
    return net

flops = {name for name, (master, pins) in cells.items() if master.startswith("SDF")}
plain = sorted(name for name, (master, pins) in cells.items() if master.startswith("DFF"))
lengths = []
inverted = []
on_chain = {}
for chain in range(12):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    latches = 0
    steps = 0
    while True:
        net = through_assigns(net)
        steps += 1
        if net == f"scan_in[{chain}]":
            break
        if net not in driver or steps > 20000:
            sys.exit(log.write(f"chain {chain}: net {net} has no driver on the way to scan_in[{chain}]\n"))
        name = driver[net]
        master, pins = cells[name]
        if master.startswith("SDF"):
            if name in on_chain:
                sys.exit(log.write(f"chain {chain}: {name} is also on chain {on_chain[name]}\n"))
            on_chain[name] = chain
            length += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", master):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif re.match(r"(DLL|DHL)", master):
            latches += 1
            net = pins["D"]
        elif master.startswith("AND2"):
            net = pins["B"] if through_assigns(pins["A"]) == "test_mode" else pins["A"]
        else:
            sys.exit(log.write(f"chain {chain}: passes through {name} ({master})\n"))
    lengths.append(length)
    inverted.append((length + inversions) % 2)
    log.write(f"chain {chain}: {length} flops, {inversions} inverters, {latches} lockup latches\n")

missing = sorted(flops - set(on_chain))
log.write(f"{len(flops)} scan flops, {len(plain)} flops without scan: {' '.join(plain)}\n")
if missing:
    sys.exit(log.write(f"{len(missing)} scan flops on no chain, such as {missing[0]}\n"))
if max(lengths) > 1000:
    sys.exit(log.write(f"chain {lengths.index(max(lengths))} has {max(lengths)} flops, more than 1,000\n"))

with open(f"{out}/scan_chains.svh", "w") as header:
    header.write("localparam int CHAINS = 12;\n")
    header.write(f"int LENGTH [12] = '{{{', '.join(map(str, lengths))}}};\n")
    header.write(f"bit INVERTED [12] = '{{{', '.join(map(str, inverted))}}};\n")

# the kit has Verilog models for RVT only, and the flavours share their function
rvt = re.sub(r"\b(\w+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)

# zero-delay models let a flop's output race a clock that reaches the next flop
# through more gates, so every flop output is delayed by 100 ps
launches = []
def delay_output(match):
    launches.append(match.group(2))
    return f"{match.group(1)}.QN(launch_{len(launches)})"
rvt = re.sub(r"(\b(?:SDF|DFF)\w*_ASAP7_75t_R\s+(?:\\\S+|\w+)\s*\([^;]*?)\.QN\(\s*(\\\S+\s|\w+)\s*\)", delay_output, rvt)
wires = "".join(f"  wire launch_{n + 1};\n" for n in range(len(launches)))
delays = "".join(f"  assign #0.1 {net.strip()} = launch_{n + 1};\n" for n, net in enumerate(launches))
rvt = re.sub(r"(\bmodule\s+tpd\b[^;]*;)(.*?)(\bendmodule\b)", lambda match: match.group(1) + "\n" + wires + match.group(2) + delays + match.group(3), rvt, count=1, flags=re.S)
if len(launches) != len(flops) + len(plain):
    sys.exit(log.write(f"{len(launches)} flop outputs delayed, {len(flops) + len(plain)} flops\n"))
open(f"{out}/netlist_rvt.v", "w").write("`timescale 1ns/1ps\n" + rvt)
EOF
grep -E '^chain|flops without' "$out/trace.log"

# compile and shift
iverilog -g2012 -o "$out/scan.vvp" -s tpd_scan_tb -I "$out" \
  tests/scan/tpd_scan_tb.sv "$out/netlist_rvt.v" tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_64x64.sv \
  "$cells"/asap7sc7p5t_*.v "$cells/empty.v" > "$out/compile.log" 2>&1 \
  || fail "iverilog could not compile, see $out/compile.log"

# Icarus drops the kit's ifnone edge paths, which carry only zero delays; anything else fails
unexpected=$(grep -iE 'error|sorry|warning' "$out/compile.log" \
  | grep -v 'sorry: ifnone with an edge-sensitive path is not supported')
[ -z "$unexpected" ] || fail "unexpected compiler messages: $(echo "$unexpected" | head -3)"

timeout 900 vvp -n "$out/scan.vvp" > "$out/simulation.log" 2>&1 || fail "vvp failed, see $out/simulation.log"
grep -qi 'error' "$out/simulation.log" && fail "the simulation reports errors, see $out/simulation.log"
grep -q '^SCAN PASS' "$out/simulation.log" || fail "$(grep -m1 '^chain .*expected\|^chain .*first known\|^SCAN FAIL' "$out/simulation.log" || echo "no verdict"), see $out/simulation.log"
grep '^SCAN PASS' "$out/simulation.log"
