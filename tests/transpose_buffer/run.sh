#!/bin/sh
set -u

usage="usage: run.sh [--bad] WORK_DIR SIMULATE SOURCE..."
bad=""
if [ "${1:-}" = "--bad" ]; then
    bad="--bad"
    shift
fi
if [ $# -lt 3 ]; then
    echo "transpose buffer: $usage" >&2
    exit 2
fi
work_dir=$1
simulate=$2
shift 2
folder=$(dirname "$0")
time_limit=${TRANSPOSE_BUFFER_TIME_LIMIT:-600}

# VECTORS
mkdir -p "$work_dir" || exit 2
rm -f "$work_dir/files.f" "$work_dir/sim.log"
if ! python3 "$folder/vectors.py" "$work_dir" $bad; then
    echo "FAIL transpose buffer: the vectors were not written"
    exit 1
fi
echo "$work_dir/vectors_pkg.sv" > "$work_dir/files.f"
for source in "$@" "$folder/transpose_buffer_tb.sv"; do
    if [ ! -s "$source" ]; then
        echo "FAIL transpose buffer: $source is missing or empty"
        exit 1
    fi
    echo "$source" >> "$work_dir/files.f"
done

# RUN
# The simulator's command line comes from the make include. It is run from the
# project root and compiles WORK_DIR/files.f with transpose_buffer_tb as its top.
timeout "$time_limit" sh -c "$simulate" > "$work_dir/sim.log" 2>&1
status=$?
summary=$(grep -E '^(ERROR|TRANSPOSE_BUFFER)' "$work_dir/sim.log" | head -24)
if [ -n "$summary" ]; then
    echo "$summary"
else
    tail -20 "$work_dir/sim.log"
fi
if [ $status -eq 124 ]; then
    echo "FAIL transpose buffer: no end after $time_limit s, see $work_dir/sim.log"
    exit 1
fi

# VERDICT
# The bad run flips one bit of the first expected slice. It passes only when the
# bench reports that slice and fails, not when the run breaks for another reason.
if [ -n "$bad" ]; then
    if [ $status -ne 0 ] && grep -q '^ERROR cycle .*: shf_out' "$work_dir/sim.log" \
            && grep -q '^TRANSPOSE_BUFFER FAIL' "$work_dir/sim.log"; then
        echo "PASS transpose buffer bad case: the flipped bit was reported"
        exit 0
    fi
    echo "FAIL transpose buffer bad case: the flipped bit was not reported, see $work_dir/sim.log"
    exit 1
fi
if [ $status -ne 0 ] || grep -q '^ERROR' "$work_dir/sim.log" || ! grep -q '^TRANSPOSE_BUFFER PASS' "$work_dir/sim.log"; then
    echo "FAIL transpose buffer: see $work_dir/sim.log"
    exit 1
fi
echo "PASS transpose buffer"
