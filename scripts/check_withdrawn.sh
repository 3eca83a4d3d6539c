#!/bin/sh
set -u

withdrawn=fakeram_256x128

if [ $# -eq 0 ]; then
    echo "check_withdrawn: no netlist given" >&2
    exit 2
fi

status=0
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "check_withdrawn: $netlist is missing or empty" >&2
        status=2
        continue
    fi

    # An instance is the cell name as a whole word outside comments, not a
    # module header; escaped names such as \u_bank.fakeram_256x128 do not count.
    found=$(sed -e 's://.*$::' "$netlist" |
            tr '\n' ' ' | sed -e 's:/\*[^*]*\*\+\([^/*][^*]*\*\+\)*/: :g' |
            grep -oE "(^|[^A-Za-z0-9_\$\\\\.])$withdrawn[[:space:]]+(#[[:space:]]*\([^;]*\)[[:space:]]*)?\\\\?[A-Za-z_][^[:space:](]*" |
            grep -vE "module[[:space:]]+$withdrawn" |
            sed -e "s/^.*$withdrawn[[:space:]]*\(#[^)]*)[[:space:]]*\)\{0,1\}//" )
    if [ -n "$found" ]; then
        echo "check_withdrawn: $netlist instantiates $withdrawn:" >&2
        echo "$found" | sed -e 's/^/    /' >&2
        status=1
    else
        echo "check_withdrawn: $netlist has no $withdrawn"
    fi
done
exit $status
