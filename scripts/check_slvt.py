#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# NETLIST READERS
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def verilog_masters(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    masters = []
    for line in text.splitlines():
        line = line.split("//", 1)[0]
        found = VERILOG_INSTANCE.match(line)
        if found and found.group(1) not in KEYWORDS:
            masters.append(found.group(1))
    if "endmodule" not in text:
        raise ValueError("no complete module")
    return masters


def def_masters(path):
    masters = []
    expected = None
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            expected = int(line.split()[1])
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            continue
        if inside:
            found = DEF_COMPONENT.match(line)
            if found:
                masters.append(found.group(2))
    if expected is None:
        raise ValueError("no COMPONENTS section")
    if expected != len(masters):
        raise ValueError(f"COMPONENTS gives {expected} but {len(masters)} were read")
    return masters


# COUNT
def count(masters):
    counts = {"L": 0, "SL": 0, "other": 0, "physical": 0, "macro": 0}
    macros = set()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        found = FLAVOUR.search(master)
        if not found:
            counts["macro"] += 1
            macros.add(master)
        elif found.group(1) in ("L", "SL"):
            counts[found.group(1)] += 1
        else:
            counts["other"] += 1
    return counts, sorted(macros)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in netlists or DEF files")
    parser.add_argument("files", nargs="+", help="Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            masters = def_masters(path) if path.endswith(".def") else verilog_masters(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: can't be read ({error})")
            failed = True
            continue
        counts, macros = count(masters)
        cells = counts["L"] + counts["SL"] + counts["other"]
        if cells == 0:
            print(f"FAIL {path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * counts["SL"] / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {share:.1f}% SLVT ({counts['SL']} of {cells} cells, limit {args.limit:g}%)")
        print(f"     lvt {counts['L']}  slvt {counts['SL']}  other {counts['other']}"
              f"  macros {counts['macro']} ({' '.join(macros) or 'none'})  physical {counts['physical']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
