#!/usr/bin/env bash
# Equivalence of a placed netlist and its RTL
set -euo pipefail

level=$1
out=$2
netlist=$3
threads=$4
shift 4
sources=("$@")
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# Work in the real folder, with every input one folder below, since eqcheck refuses links and inputs beside its job
work=$(realpath -m "$out")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# List the slow libraries as synthesis reads them
libraries=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*)")
    done
done
libraries+=("$kit/fakeregfile_64x64.lib")

# Write the reference without the scan outputs
echo "equiv $level: writing the reference"
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with scan_out turned into a wire, and the synthesis stages as hints
echo "equiv $level: copying $netlist without scan_out"
perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/^(\s*)output(\s*\[[^\]]*\])?\s*scan_out\s*;/$1wire$2 scan_out;/m' \
    "$netlist" > "$work/in/net.v"
if grep -q '^\s*output.*\bscan_out\b' "$work/in/net.v"; then
    echo "equiv $level: scan_out is still a port of the copy"
    exit 1
fi
cp -r "$out/stages" "$work/in/stages"

# Fill in the job
LEVEL=$level THREADS=$threads BUDGET=${EQUIV_BUDGET:-1800} \
LIBERTY=$(printf "'%s', " "${libraries[@]}" | sed 's/, $//') \
    envsubst < "$(dirname "$0")/equiv_job.yaml" > "$work/job.yaml"

# Prove, with scan_en held at 0; only exit 0 passes
echo "equiv $level: proving in $work"
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -m1 'Verdict:' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"
exit $status
