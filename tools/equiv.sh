#!/bin/sh
set -eu

top=$1
rtl=$2
netlist=$3
folder=$4
macro_libs=$5
kit=${KIT_DIR:-build/kit/asap7}
hints=${EQUIV_HINTS:-}

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with every input copied one level below.
mkdir -p "$folder"
work=$(readlink -f "$folder")/job
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in L SL; do
    flavour=$( [ $vt = L ] && echo LVT || echo SLVT )
    for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                 OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                 SEQ_${flavour}_SS_nldm_220123.lib; do
        libs="$libs $(readlink -f "$kit/lib/NLDM/asap7sc7p5t_$group")"
    done
done
for lib in $macro_libs; do
    libs="$libs $(readlink -f "$lib")"
done

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them.
lib_words=""
for lib in $libs; do
    lib_words="$lib_words --lib $lib"
done
"${SYNTH_EXE:-gatesyn}" ref --top "$top" $lib_words --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" $rtl > "$work/ref.log" 2>&1 \
    || { cat "$work/ref.log"; exit 1; }
python3 tools/drop_port.py "$netlist" "$work/in/net.v" scan_out

# JOB
if [ -n "$hints" ] && [ -d "$hints" ]; then
    cp -r "$hints" "$work/in/stages"
    hint_line="hints: ['in/stages']"
else
    hint_line=""
fi
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
dont_care=golden_x:\ free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.found"; then
    dont_care=golden_x:\ dont_care
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
$dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1500
threads: ${THREADS:-4}
$hint_line
JOB

# PROOF
# Only exit 0 is a pass: 2 is no answer, which is not a pass either.
cd "$work"
status=0
"${EQUIV_EXE:-eqcheck}" --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
if [ $status -ne 0 ]; then
    echo "equiv: $top is not proved equal to its RTL (eqcheck exit $status)" >&2
    exit 1
fi
echo "equiv: $top proved equal to its RTL"
