#!/bin/bash
# Equivalence of a netlist with the RTL: equiv.sh [--swap-gate] NETLIST [STAGES]
# The RTL is the one that EQUIV_DESIGN lists (design.json by default).
# Exits 0 on a proof only, 1 on a difference, 2 on no answer, 3 to 5 when the check could not run.
set -euo pipefail
trap 'exit 5' ERR

swap_gate=0
if [ "${1:-}" = --swap-gate ]; then
  swap_gate=1
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: tools/equiv.sh [--swap-gate] NETLIST [STAGES]" >&2
  exit 5
fi
root=$(realpath "$(dirname "$0")/..")
netlist=$(realpath -e "$1")
stages=$(realpath -e "${2:-$root/build/syn/stages}")
cd "$root"
top=cerredo_cfr

# Work folder
# eqcheck refuses a path through a symbolic link and inputs in the folder it
# runs in, so it runs in the real build folder with its inputs one level down.
name=$(basename "$netlist" .v)
if [ "$swap_gate" -eq 1 ]; then
  name=$name-swapped
fi
mkdir -p build/equiv
work=$(realpath build/equiv)/$name
rm -rf "$work"
mkdir -p "$work/inputs"

# Libraries of the synthesis
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT SLVT; do
  for part in AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
              OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
              SIMPLE_%_SS_nldm_211120.lib.gz; do
    libraries+=("$lib_dir/asap7sc7p5t_${part//%/$vt}")
  done
done
libraries+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeregfile_64x64.lib")
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done

# Reference from the RTL
# The RTL ties scan_out low and the chains drive it only after stitching, so
# the scan outputs are left out of both designs.
design=${EQUIV_DESIGN:-design.json}
read -r -a sources < <(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
gatesyn ref --top $top "${lib_options[@]}" \
  --blackbox fakeram_256x64 --blackbox fakeregfile_64x64 \
  --remove-port scan_out --ignore-assertions --threads 4 \
  --findings "$work/inputs/reference.findings" \
  -o "$work/inputs/reference.v" "${sources[@]}" > "$work/reference.log" 2>&1 \
  || { cat "$work/reference.log"; exit 4; }

# Netlist without the scan outputs
sed -e '1,/);/{s/\<scan_out\>[[:space:]]*,//;s/,[[:space:]]*\<scan_out\>[[:space:]]*)/)/}' \
    -e 's/^\([[:space:]]*\)output\([[:space:]]*\[[0-9]*:0\][[:space:]]*scan_out;\)/\1wire\2/' \
    "$netlist" > "$work/inputs/netlist.v"
header=$(sed -n '1,/);/p;/);/q' "$work/inputs/netlist.v")
if grep -qw scan_out <<< "$header" \
   || ! grep -Eq '^[[:space:]]*wire[[:space:]]*\[[0-9]+:0\][[:space:]]*scan_out;' "$work/inputs/netlist.v"; then
  echo "equiv: scan_out could not be taken off $netlist" >&2
  exit 3
fi

# Registers that a metal change built from spare flops
# EQUIV_REGISTERS names a file of lines "INSTANCE RTL_REGISTER". Each such
# instance is named in the copy as synthesis named the register, from the
# stages' register ladder, so that the search pairs the two by name. The
# cells and their connections stay as they are.
if [ -n "${EQUIV_REGISTERS:-}" ]; then
  python3 - "$EQUIV_REGISTERS" "$stages/ladder.txt" "$work/inputs/netlist.v" <<'EOF' || exit 3
import re
import sys

registers, ladder, netlist = sys.argv[1:4]
names = {}
for line in open(ladder):
    fields = line.rstrip("\n").split("\t")
    if len(fields) > 2 and fields[1] == "kept":
        names[fields[0]] = fields[2].replace("/", ".")
text = open(netlist).read()
for line in open(registers):
    if not line.strip():
        continue
    instance, register = line.split()
    pattern = re.compile(rf"^(\s*\w+\s+){re.escape(instance)}(\s)", re.M)
    if register not in names or len(pattern.findall(text)) != 1:
        sys.exit(f"equiv: {instance} or the register {register} is not found")
    text = pattern.sub(lambda match: match.group(1) + "\\" + names[register] + " " + match.group(2), text)
    print(f"equiv: {instance} is compared as {names[register]}")
open(netlist, "w").write(text)
EOF
fi

# Deliberate fault
# The first AND2 of the engine in the file becomes an OR2 of the same
# threshold voltage, to show that the check finds a one-gate change.
if [ "$swap_gate" -eq 1 ]; then
  line=$(grep -n -m1 -E '^[[:space:]]*AND2x2_ASAP7_75t_S?L[[:space:]]+\\u_engine\.' "$work/inputs/netlist.v" | cut -d: -f1 || true)
  if [ -z "$line" ]; then
    echo "equiv: no AND2 in the engine to swap" >&2
    exit 3
  fi
  sed -i "${line}s/AND2x2_/OR2x2_/" "$work/inputs/netlist.v"
  echo "equiv: $(sed -n "${line}p" "$work/inputs/netlist.v" | awk '{print $1, $2}') at line $line"
fi

# Synthesis stages
# The stages of the synthesis run that wrote the netlist lead the search. The
# routed netlist got no answer in 13 minutes without them.
cp -r "$stages" "$work/inputs/stages"

# Job
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-600}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_dac', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $budget
EOF

# Check
# The outer limit only catches a checker that overruns its own budget.
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|Found difference' "$work/eqcheck.out" || tail -n 20 "$work/eqcheck.out"
case $status in
  0) verdict="equivalent" ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer, which counts as a failure" ;;
  *) verdict="the check could not run (exit $status)"
     if [ "$status" -gt 5 ]; then
       status=5
     fi ;;
esac
echo "equiv: $netlist: $verdict in $(( $(date +%s) - start )) s, files in $work"
exit $status
