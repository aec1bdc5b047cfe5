#!/bin/bash
# Scan shift simulation of the stitched chains

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/scan_shift.sh mlp_slice|mlp_engine [NETLIST [SLICE_NETLIST]]" >&2
  exit 2
}

[ $# -ge 1 ] && [ $# -le 3 ] || usage
level=$1
case $level in
  mlp_slice) [ $# -le 2 ] || usage ;;
  mlp_engine) ;;
  *) usage ;;
esac

fail() {
  echo "scan-shift $level: FAIL, $*"
  exit 1
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
seed=${SCAN_SEED:-1}
time_limit=${SCAN_TIME_LIMIT_S:-900}
checks=${CHECKS_DIR:-build/checks}

# Find the last stage of the latest run
# A stage counts only while each stage up to it is newer than the one
# before, so a netlist left over from an earlier run is never taken.
latest_netlist() {
  local folder=build/$1
  local previous=$folder/synth.v
  local found=
  for stage in place cts route final; do
    [ -f "$folder/$stage.v" ] && [ ! "$folder/$stage.v" -ot "$previous" ] || break
    found=$folder/$stage.v
    previous=$found
  done
  echo "$found"
}

# Pick the netlists
netlist=${2:-$(latest_netlist "$level")}
[ -n "$netlist" ] || fail "no placed netlist in build/$level"
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "scan-shift $level: netlist $netlist"
slice_netlist=
if [ "$level" = mlp_engine ]; then
  slice_netlist=${3:-$(latest_netlist mlp_slice)}
  [ -n "$slice_netlist" ] || fail "no placed netlist in build/mlp_slice"
  [ -f "$slice_netlist" ] || fail "no netlist $slice_netlist"
  echo "scan-shift $level: slice netlist $slice_netlist"
fi

# Take copies of the netlists and chain lists
# The flow may rewrite them while the simulation runs.
work=$checks/scan/$level
rm -rf "$work"
mkdir -p "$work"
cp "$netlist" "$work/netlist.v" || fail "cannot copy $netlist"
tail -n 1 "$work/netlist.v" | grep -q '^endmodule' || fail "$netlist ends early, still being written"
cp "build/$level/scan_chains.txt" "$work/chains.txt" || fail "no chain list build/$level/scan_chains.txt"
if [ -n "$slice_netlist" ]; then
  cp "$slice_netlist" "$work/slice_netlist.v" || fail "cannot copy $slice_netlist"
  tail -n 1 "$work/slice_netlist.v" | grep -q '^endmodule' || fail "$slice_netlist ends early, still being written"
  cp build/mlp_slice/scan_chains.txt "$work/slice_chains.txt" || fail "no chain list build/mlp_slice/scan_chains.txt"
fi

# Work out the length of each chain port
# Each chain list has to name the scan flops of its netlist, no more and
# no fewer, or it belongs to another run. Every other flop must be a
# spare cell or one that the level's setup keeps off the chains. The
# top's scan_in[4s+3:4s] and scan_out[4s+3:4s] carry the chains of
# slice s.
python3 - "$level" "$work" > "$work/lengths.txt" <<'EOF' || fail "chain lists do not fit the netlists"
import fnmatch
import re
import sys
from pathlib import Path

level, work = sys.argv[1], Path(sys.argv[2])


def chain_lengths(chains, netlist, setup):
    names = {}
    lengths = {}
    for line in chains.read_text().splitlines():
        chain, position, name = line.split(None, 2)
        names[name.replace("\\", "")] = chain
        lengths[int(chain)] = lengths.get(int(chain), 0) + 1
    text_netlist = netlist.read_text()
    flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text_netlist, re.M))
    if flops != set(names):
        sys.exit(f"{chains.name} lists {len(names)} flops, {netlist.name} holds {len(flops)} scan flops, "
                 f"{len(flops ^ set(names))} differ")
    # Every other flop is a spare (spare_*) or one that the setup keeps off
    # the chains (scan_excluded); spares are on no chain by design
    text = setup.read_text()
    excluded = re.search(r"^set scan_excluded \{(.*?)\}\s*$", text, re.M)
    excluded = excluded.group(1).split() if excluded else []
    plain = re.findall(r"^\s*(DFF\w+|ASYNC\w+)\s+\\?(\S+)\s*\(", text_netlist, re.M)
    spares = [name for master, name in plain if name.startswith("spare_")]
    kept_off = [name for master, name in plain if any(fnmatch.fnmatchcase(name, p) for p in excluded)]
    stray = [name for master, name in plain if name not in spares and name not in kept_off]
    if stray:
        sys.exit(f"{netlist.name} holds {len(stray)} flops on no chain that are neither spares nor excluded, first {stray[:3]}")
    print(f"{netlist.name}: {len(flops)} scan flops on {len(lengths)} chains; off the chains {len(spares)} spare flops "
          f"and {len(kept_off)} excluded", file=sys.stderr)
    ports = {}
    for kind in ("in", "out"):
        found = re.search(r"set scan_" + kind + r"_ports \{(.*?)\}\s*$", text, re.M)
        ports[kind] = [int(bit) for bit in re.findall(r"\[(\d+)\]", found.group(1))]
    if ports["in"] != ports["out"] or len(ports["in"]) != len(lengths):
        sys.exit(f"{setup} pairs scan_in {ports['in']} with scan_out {ports['out']} for {len(lengths)} chains")
    return {ports["in"][chain]: length for chain, length in lengths.items()}


if level == "mlp_slice":
    bits = chain_lengths(work / "chains.txt", work / "netlist.v", Path("flow/mlp_slice/setup.tcl"))
else:
    bits = chain_lengths(work / "chains.txt", work / "netlist.v", Path("flow/mlp_engine/setup.tcl"))
    slice_bits = chain_lengths(work / "slice_chains.txt", work / "slice_netlist.v", Path("flow/mlp_slice/setup.tcl"))
    for s in range(4):
        for q, length in slice_bits.items():
            bits[4 * s + q] = length
if sorted(bits) != list(range(len(bits))):
    sys.exit(f"chains on scan bits {sorted(bits)}")
for bit in sorted(bits):
    print(f"+chain{bit}={bits[bit]}")
EOF
chains=$(wc -l < "$work/lengths.txt")
echo "scan-shift $level: $chains chains, $(sed 's/+chain[0-9]*=//' "$work/lengths.txt" | paste -sd ' ') flops"

# Make the cell models
# The kit models its RVT cells only. The netlists use the LVT and SLVT
# cells of the same functions, so each flavour gets a renamed copy.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=$checks/scan/cells
mkdir -p "$cells"
for flavour in L SL; do
  for model in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
               asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
    [ -f "$models/$model" ] || fail "no cell model $models/$model"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/$model" > "$cells/${flavour}_$model"
  done
done

# List the sources
{
  ls "$cells"/*.v sim/macros/*.sv
  echo "$work/netlist.v"
  [ -n "$slice_netlist" ] && echo "$work/slice_netlist.v"
  echo tests/scan/scan_shifter.sv
  echo "tests/scan/${level#mlp_}_scan_tb.sv"
} > "$work/files.f"

# Shift every chain
echo "scan-shift $level: simulating"
start=$(date +%s)
timeout "$time_limit" poppy sim -f "$work/files.f" --top "${level#mlp_}_scan_tb" --seed "$seed" --threads 4 \
  -nospecify --timescale 1ns/1ps $(cat "$work/lengths.txt") > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^SCAN chain .*: \(pass\|FAIL\)' "$work/sim.log" | sed "s/^SCAN /scan-shift $level: /"
if [ $status -eq 0 ] && grep -q '^SCAN PASS' "$work/sim.log" && ! grep -q -e '^ERROR' -e 'SCAN FAIL' "$work/sim.log"; then
  echo "scan-shift $level: PASS, $chains chains in $seconds s"
else
  grep -m 5 -e '^ERROR' -e 'error' -e 'SCAN FAIL' "$work/sim.log"
  fail "exit $status after $seconds s, see $work/sim.log"
fi
