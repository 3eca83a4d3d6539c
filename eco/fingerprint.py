#!/usr/bin/env python3
"""Fingerprint of a placed DEF: its cells with masters and places, and its counts."""
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SECTION = re.compile(r"^\s*(COMPONENTS|NETS|SPECIALNETS)\s+(\d+)\s*;")


def read_def(path):
    design = None
    counts = {}
    cells = []
    section = None
    pending = None
    with open(path) as channel:
        for line in channel:
            if design is None and line.startswith("DESIGN "):
                design = line.split()[1]
            header = SECTION.match(line)
            if header:
                section = header.group(1)
                counts[section] = int(header.group(2))
                continue
            if line.startswith("END "):
                if section == "COMPONENTS" and pending:
                    cells.append(finish(pending))
                    pending = None
                section = None
                continue
            if section != "COMPONENTS":
                continue
            # A component may span lines, up to its semicolon.
            if pending is None:
                match = COMPONENT.match(line)
                if not match:
                    continue
                pending = [match.group(1), match.group(2), match.group(3)]
            else:
                pending[2] += " " + line.strip()
            if pending[2].rstrip().endswith(";"):
                cells.append(finish(pending))
                pending = None
    if design is None or "COMPONENTS" not in counts or "NETS" not in counts:
        raise ValueError(f"{path}: no DESIGN, COMPONENTS or NETS section")
    if len(cells) != counts["COMPONENTS"]:
        raise ValueError(f"{path}: {len(cells)} components read, header says {counts['COMPONENTS']}")
    return design, counts, cells


def finish(pending):
    name, master, rest = pending
    place = PLACE.search(rest)
    if place:
        status, x, y, orient = place.groups()
        return f"{name} {master} {status} {x} {y} {orient}"
    return f"{name} {master} UNPLACED"


def fingerprint(path):
    design, counts, cells = read_def(path)
    digest = hashlib.sha256()
    for line in sorted(cells):
        digest.update(line.encode() + b"\n")
    return "\n".join([
        f"design {design}",
        f"cells {counts['COMPONENTS']}",
        f"nets {counts['NETS']}",
        f"cells_sha256 {digest.hexdigest()}",
    ]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="committed fingerprint that the DEF must match")
    args = parser.parse_args()
    try:
        text = fingerprint(args.def_file)
    except (OSError, ValueError) as error:
        print(f"fingerprint: {error}", file=sys.stderr)
        return 2
    if not args.expect:
        sys.stdout.write(text)
        return 0
    with open(args.expect) as channel:
        expected = "".join(line for line in channel if not line.startswith("#"))
    if expected != text:
        print(f"FAIL fingerprint: {args.def_file} differs from {args.expect}", file=sys.stderr)
        for want, got in zip(expected.splitlines(), text.splitlines()):
            if want != got:
                print(f"  expected {want}\n  found    {got}", file=sys.stderr)
        return 1
    print(f"PASS fingerprint: {args.def_file} matches {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
