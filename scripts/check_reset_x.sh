#!/bin/sh
set -u

if [ $# -lt 3 ]; then
    echo "check_reset_x: usage: check_reset_x.sh WORK_DIR SIMULATE SOURCE..." >&2
    exit 2
fi
work_dir=$1
simulate=$2
shift 2
bench=tests/reset_x/reset_x_tb.sv
time_limit=${RESET_X_TIME_LIMIT:-300}

mkdir -p "$work_dir" || exit 2
rm -f "$work_dir/files.f" "$work_dir/sim.log"
for source in "$@" "$bench"; do
    if [ ! -s "$source" ]; then
        echo "FAIL check_reset_x: $source is missing or empty"
        exit 1
    fi
    echo "$source" >> "$work_dir/files.f"
done

# RUN
# The simulator's command line comes from the make include. It is run from
# the project root and compiles WORK_DIR/files.f with reset_x_tb as its top.
timeout "$time_limit" sh -c "$simulate" > "$work_dir/sim.log" 2>&1
status=$?
summary=$(grep -E '^(ERROR|RESET_X)' "$work_dir/sim.log" | head -40)
if [ -n "$summary" ]; then
    echo "$summary"
else
    tail -20 "$work_dir/sim.log"
fi

# VERDICT
# Only a finished run that printed its pass line and no error counts.
if [ $status -eq 124 ]; then
    echo "FAIL check_reset_x: no end after $time_limit s, see $work_dir/sim.log"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "FAIL check_reset_x: the simulation exited with $status, see $work_dir/sim.log"
    exit 1
fi
if grep -q '^ERROR' "$work_dir/sim.log" || ! grep -q '^RESET_X PASS' "$work_dir/sim.log"; then
    echo "FAIL check_reset_x: see $work_dir/sim.log"
    exit 1
fi
echo "PASS check_reset_x"
