#!/bin/bash
# Netlist equivalence with the RTL

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: tools/equivalence.sh mlp_slice|mlp_engine [NETLIST [STAGES [RTL]]]" >&2
  exit 2
}

[ $# -ge 1 ] && [ $# -le 4 ] || usage
level=$1
case $level in
  mlp_slice|mlp_engine) ;;
  *) usage ;;
esac

fail() {
  echo "equivalence $level: FAIL, $*"
  exit 1
}

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
budget=${EQUIVALENCE_BUDGET_S:-1200}
threads=${EQUIVALENCE_THREADS:-4}
checks=${CHECKS_DIR:-build/checks}

# Pick the netlist
# Without an argument the check takes the last stage of the latest run.
# A stage counts only while each stage up to it is newer than the one
# before, so a routed netlist left over from an earlier run is never
# taken for the current placement.
level_dir=build/$level
if [ $# -ge 2 ]; then
  netlist=$2
else
  netlist=
  previous=$level_dir/synth.v
  for stage in place cts route final; do
    candidate=$level_dir/$stage.v
    [ -f "$candidate" ] && [ ! "$candidate" -ot "$previous" ] || break
    netlist=$candidate
    previous=$candidate
  done
  [ -n "$netlist" ] || fail "no placed netlist in $level_dir"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "equivalence $level: netlist $netlist"

# Make the working folder
# The checker refuses paths through a symbolic link and inputs in its
# own folder, so it runs in the real folder with its inputs in out/.
mkdir -p "$checks/equivalence/$level"
work=$(realpath "$checks/equivalence/$level")
rm -rf "$work/out"
mkdir -p "$work/out"
rm -f "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/ref.log"

# Take a copy of the netlist and the synthesis stages
# The flow may rewrite them while the check runs.
cp "$netlist" "$work/out/netlist.v" || fail "cannot copy $netlist"
tail -n 1 "$work/out/netlist.v" | grep -q '^endmodule' || fail "$netlist ends early, still being written"
stages=${3:-$level_dir/synth/stages}
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/out/stages"
else
  echo "equivalence $level: no synthesis stages in $stages, checking without hints"
fi

# List the libraries
libraries=$(tclsh <<'EOF'
source flow/lib/platform.tcl
puts [join [concat $slow_libs $macro_libs] "\n"]
EOF
) || fail "cannot read flow/lib/platform.tcl"
library_args=()
library_list=
for library in $libraries; do
  [ -f "$library" ] || fail "no library $library"
  library_args+=(--lib "$library")
  library_list+="${library_list:+, }'$library'"
done

# List the sources
sources=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "designs/$level.json") \
  || fail "cannot read designs/$level.json"

# Take the sources from another copy of the RTL folder
# A changed copy, such as the patched sources of a layout change, keeps
# the design file's list with its own folder in place of rtl.
if [ $# -ge 4 ]; then
  rtl=${4%/}
  [ -d "$rtl" ] || fail "no RTL folder $rtl"
  copied=
  for source in $sources; do
    case $source in
      rtl/*) source=$rtl/${source#rtl/} ;;
    esac
    [ -f "$source" ] || fail "no source $source"
    copied+="$source "
  done
  sources=$copied
  echo "equivalence $level: sources from $rtl"
fi
box_args=()
[ "$level" = mlp_engine ] && box_args=(--blackbox mlp_slice)

# Warn of sources edited since synthesis
origin=$netlist
[ $# -ge 2 ] || origin=$level_dir/synth.v
for source in $sources; do
  if [ "$source" -nt "$origin" ]; then
    echo "equivalence $level: $source is newer than $origin"
  fi
done

# Write the reference
# Functional mode leaves the chain outputs unchecked, so they come off
# both designs.
echo "equivalence $level: writing the reference"
gatesyn ref --top "$level" --threads "$threads" "${library_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/out/findings.txt" -o "$work/out/ref.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "reference not written, see $work/ref.log"; }

# Take the chain outputs off the netlist
python3 - "$work/out/netlist.v" "$work/out/net.v" "$level" <<'EOF' || fail "cannot take scan_out off the netlist"
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top}")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
if count != 1:
    sys.exit("no declaration of scan_out")
open(target, "w").write(text)
EOF
rm -f "$work/out/netlist.v"

# Choose how x of the reference counts
# Where the RTL leaves a value open, such as a read past the end of an
# array, the reference holds x and the netlist may hold any value there.
golden_x=free
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/out/findings.txt")
if [ -n "$open_values" ]; then
  golden_x=dont_care
  echo "equivalence $level: the reference leaves values open, so any netlist value passes there"
  echo "$open_values" | sed "s/^/equivalence $level:   /"
fi

# Write the job
# Registers are free, under mode replace, and not paired one to one. The
# reference joins registers that always hold equal values, such as the
# valid flags that every lane keeps, while synthesis keeps each lane's
# own, so one reference register stands for several of the netlist.
hints=
[ -d "$work/out/stages" ] && hints="hints: ['out/stages']"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['out/ref.v', 'out/ref.v.boxes']
  - ['out/net.v', 'out/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$library_list]
mode: replace
coarse_cells: true
golden_x: $golden_x
clock: ['clk']
constants: {scan_en: 0, scan_mode: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

# Run the check
# Only exit 0 is a proof. Exit 1 is a difference, and 2 or more means
# that no answer came, which fails as well. The outer time limit stops a
# checker that overruns its own budget.
echo "equivalence $level: checking, at most $budget s"
start=$(date +%s)
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -m 1 'Verdict:' "$work/eqcheck.out" "$work/eqcheck.log" 2>/dev/null | head -n 1 | sed 's/.*Verdict: //')
case $status in
  0) echo "equivalence $level: PASS in $seconds s, $verdict" ;;
  1)
    grep -m 1 'Found difference' "$work/eqcheck.log" | sed "s/.*Found difference/equivalence $level: difference/"
    fail "not equivalent after $seconds s, see $work/eqcheck.log"
    ;;
  2) fail "no answer after $seconds s, see $work/eqcheck.log" ;;
  *) tail -20 "$work/eqcheck.out"; fail "checker exit $status after $seconds s, see $work/eqcheck.out" ;;
esac
