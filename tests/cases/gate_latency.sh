#!/bin/bash
# Usage: tests/cases/gate_latency.sh [TOP_NETLIST [PARTITION_NETLIST]]
# Runs the testbench's pipeline run (+test=pipeline) on the top's netlist with
# the partition's netlist, the kit's cell models and the register-file model.
# Exits non-zero unless the run ends in BENCH PASS with both latency figures.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build}
top_netlist=${1:-$build/capuchin_se/final.v}
partition_netlist=${2:-$build/se_channel/final.v}
out=${GATE_OUT:-$build/gate_latency}
jobs=${NUM_THREADS:-3}

fail() {
  echo "GATE LATENCY FAIL: $*"
  exit 1
}

[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_models=(
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
)
bench=(tb/se_ref_model.sv tb/capuchin_se_tb.sv)
for file in "$top_netlist" "$partition_netlist" "${cell_models[@]}" tb/fakeregfile_32x46.v "${bench[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# NETLISTS
# Filler, decap and tap cells have no function. The kit's models are RVT only,
# and the LVT and SLVT cells have the same function, so they take the RVT model.
# A net that shares its name with an instance is renamed, because Verilator
# cannot build a module that holds both. Every flop output is delayed by
# 10 ps, because with cells of no delay a flop behind a longer branch of the
# clock tree would otherwise take its neighbour's new value in the same edge.
copy_netlist() {
  python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"^\s*(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(\);\n", "", text, flags=re.M)
text = re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL)(\s)", r"\1_ASAP7_75t_R\3", text, flags=re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
instances = {match.group(2) for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, flags=re.M)
             if match.group(1) not in keywords}
nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\?\S+)\s*;", text, flags=re.M))
for net in sorted(instances & nets):
    text = re.sub(rf"(?<=[\s(,{{]){re.escape(net)}(?=\s*[;),}}])", net + "_net", text)

delayed = []


def delay_output(match):
    net = match.group(1).strip()
    if not net:
        return match.group(0)
    wire = f"gate_latency_q{len(delayed)}"
    delayed.append((wire, net))
    return f".QN({wire})"


text = re.sub(r"\.QN\(([^()]*)\)", delay_output, text)
header = text.index(";", text.index("module ")) + 1
wires = "".join(f"\n wire {wire};" for wire, _ in delayed)
assigns = "".join(f" assign #0.01 {net} = {wire};\n" for wire, net in delayed)
text = text[:header] + wires + text[header:].replace("endmodule", assigns + "endmodule", 1)
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[1]}: {len(instances & nets)} nets renamed, {len(delayed)} flop outputs delayed")
PYTHON
}
top_copy=$out/top.v
partition_copy=$out/partition.v
copy_netlist "$top_netlist" "$top_copy" || fail "cannot copy $top_netlist"
copy_netlist "$partition_netlist" "$partition_copy" || fail "cannot copy $partition_netlist"
grep -q "^module capuchin_se" "$top_copy" || fail "$top_netlist holds no module capuchin_se"
grep -q "^module se_channel" "$partition_copy" || fail "$partition_netlist holds no module se_channel"
models=$(cat "${cell_models[@]}" | grep -oE '^\s*module\s+\w+' | awk '{print $2}' | sort -u)
missing=$(cat "$top_copy" "$partition_copy" | grep -oE '^\s*\w+_ASAP7_75t_R\s' | awk '{print $1}' | sort -u \
  | comm -23 - <(echo "$models"))
[[ -z $missing ]] || fail "no cell model for $(echo $missing)"

# BUILD
start=$SECONDS
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module capuchin_se_tb \
  -o bench --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
  "${cell_models[@]}" tb/fakeregfile_32x46.v "$partition_copy" "$top_copy" "${bench[@]}" > "$out/compile.log" 2>&1 \
  || { grep '%Error' "$out/compile.log" | head -20; fail "Verilator compile"; }
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1 > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "C++ build"; }
echo "built in $(( SECONDS - start )) s"

# RUN
# Registers start at random, as on silicon, and the run's own reset clears them.
start=$SECONDS
timeout 1800 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=pipeline +period_ns=1.176 \
  > "$out/run.log" 2>&1
status=$?
echo "ran in $(( SECONDS - start )) s"
grep -E '^(FIGURE|ERROR)|latency' "$out/run.log"
[[ $status -eq 0 ]] || fail "simulation exit status $status"
[[ $(grep -E 'BENCH (PASS|FAIL)' "$out/run.log" | tail -1) == "BENCH PASS" ]] || fail "the run did not pass"
grep -q '^FIGURE read_latency 7$' "$out/run.log" || fail "no read latency of 7"
grep -q '^FIGURE pass_latency 3$' "$out/run.log" || fail "no pass-through latency of 3"
echo "GATE LATENCY PASS: $top_netlist with $partition_netlist"
