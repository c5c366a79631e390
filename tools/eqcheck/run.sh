#!/usr/bin/env bash
# ==========================================================================
# run.sh   eqcheck of one level's netlist against its RTL
# ==========================================================================
# tools/eqcheck/run.sh LEVEL NETLIST WORK_DIR SOURCES..
# EQUIV_BOXES lists modules kept as boxes, EQUIV_THREADS and EQUIV_BUDGET_S
# the threads and the wall time of the proof.

set -euo pipefail
level=$1
netlist=$2
work=$3
shift 3
sources=("$@")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
template=tools/eqcheck/$level.yaml
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
    echo "equivalence: FAIL ($level): $*"
    exit 1
}

[ -f "$template" ] || fail "no job template $template"
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ ${#sources[@]} -gt 0 ] || fail "no RTL sources given"

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with the inputs one below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "${work:?}"/*
mkdir -p "$work/in"

# ==========================================================================
# Libraries
# ==========================================================================
libraries=()
for flavour in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libraries+=("$library_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
    done
done
libraries+=("$library_dir/fakeram_256x128.lib")
for library in "${libraries[@]}"; do
    [ -f "$library" ] || fail "library $library is missing"
done

# ==========================================================================
# Reference and netlist
# ==========================================================================
# scan_out is tied low in the RTL and stitched in the layout, so it leaves
# both sides. scan_en is held at 0 by the job.
reference=(gatesyn ref --top "$level" --remove-port scan_out --threads "$threads"
           --findings "$work/in/findings.txt" -o "$work/in/ref.v")
for library in "${libraries[@]}"; do reference+=(--lib "$library"); done
for box in ${EQUIV_BOXES:-}; do reference+=(--blackbox "$box"); done
"${reference[@]}" "${sources[@]}" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; fail "reference not written"; }
grep -vE '^(wire|file|module|memory|box) ' "$work/in/findings.txt" | sed 's/^/finding: /' || true

python3 checks/drop_ports.py "$netlist" "$level" "$work/in/net.v" scan_out \
    || fail "netlist copy not written"

# ==========================================================================
# Proof
# ==========================================================================
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$template" > "$work/job.yaml"
echo "equivalence: $level, $netlist against ${#sources[@]} RTL files"
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
elapsed=$(( $(date +%s) - start ))
grep -E 'Verdict|diagnosis' "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -12 || true
[ "$status" -ne 124 ] || fail "eqcheck stopped after $elapsed s"
[ "$status" -eq 0 ] || fail "eqcheck exited with $status after $elapsed s, see $work/run.log"
grep -q 'Verdict: EQUIVALENT' "$work/run.log" || fail "no verdict in $work/run.log"
echo "equivalence: pass ($level) in $elapsed s"
