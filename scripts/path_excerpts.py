#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, read from its timing reports."""

import argparse
import re
import sys
from pathlib import Path

REPORTS = (
    ("setup", "SS", "setup.rpt", "max"),
    ("hold", "FF", "hold.rpt", "min"),
)
MODE = "func"
PATH_COUNT = 3
STAGE_COUNT = 3

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*(?:(\d+)\s+)?((?:{NUMBER}\s+)*)({NUMBER})\s+([^\s\d-].*)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")


class ReportError(Exception):
    pass


def parse_row(line):
    match = ROW.match(line)
    if not match:
        return None
    numbers = match.group(2).split()
    return {
        "delay": float(numbers[-1]) if numbers else None,
        "time": float(match.group(3)),
        "text": re.sub(r"^[v^] ", "", match.group(4).strip()),
    }


def parse_paths(report):
    try:
        lines = report.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{report}: cannot be read ({error.strerror})")
    paths = []
    path = None
    last_point = 0
    for number, line in enumerate(lines, 1):
        where = f"{report}:{number}"
        stripped = line.strip()
        header = HEADER.match(stripped)
        if header:
            if header.group(1) in ("Startpoint", "Endpoint"):
                last_point = number
            key, value = header.groups()
            if key == "Startpoint":
                if path is not None and "slack" not in path:
                    raise ReportError(f"{where}: the path from {path['start']} ends before its slack line")
                path = {"start": value.split(" (")[0], "rows": [], "line": number, "section": "arrival"}
                paths.append(path)
            elif path is None:
                raise ReportError(f"{where}: {key} before any Startpoint")
            else:
                path[key] = value.split(" (")[0] if key == "Endpoint" else value
            continue
        if not stripped or set(stripped) == {"-"} or stripped.startswith("Fanout"):
            continue
        if path is None:
            raise ReportError(f"{where}: text before the first path: {stripped[:60]}")
        if stripped.startswith("(") and stripped.endswith(")") and number == last_point + 1:
            continue
        slack = SLACK.match(line)
        if slack:
            path["slack"] = float(slack.group(1))
            path["met"] = slack.group(2) == "MET"
            continue
        row = parse_row(line)
        if row is None:
            raise ReportError(f"{where}: line not understood: {stripped[:80]}")
        if row["text"] == "data arrival time":
            if path["section"] == "arrival":
                path["arrival"] = row["time"]
                path["section"] = "required"
            continue
        if row["text"] == "data required time":
            path["section"] = "summary"
            continue
        if path["section"] != "summary":
            row["section"] = path["section"]
            path["rows"].append(row)
    if not paths:
        raise ReportError(f"{report}: no path found")
    if "slack" not in paths[-1]:
        raise ReportError(f"{report}: the path from {paths[-1]['start']} ends before its slack line")
    for path in paths:
        for key in ("Endpoint", "Path Type", "arrival"):
            if key not in path:
                raise ReportError(f"{report}:{path['line']}: the path from {path['start']} has no {key.lower()}")
    return paths


def clock_arrival(rows, section, point):
    """Clock latency at a path's register pin, or its port delay, from the clock edge."""
    part = [row for row in rows if row["section"] == section]
    edges = [row for row in part if EDGE.match(row["text"])]
    if not edges:
        raise ReportError(f"no clock edge in the {section} part of the path at {point}")
    edge = edges[0]["time"]
    for index, row in enumerate(part):
        name = row["text"].split(" ")[0]
        if name.startswith(point + "/"):
            return row["time"] - edge, "clock", index
        if row["text"].startswith(("input external delay", "output external delay")):
            return part[index - 1]["time"] - edge, "port", index
    raise ReportError(f"no clock pin of {point} in the {section} part of its path")


def summarize(path):
    launch, launch_kind, launch_index = clock_arrival(path["rows"], "arrival", path["start"])
    capture, capture_kind, _ = clock_arrival(path["rows"], "required", path["Endpoint"])
    data = [row for row in path["rows"] if row["section"] == "arrival"][launch_index + 1:]
    stages = sorted((row for row in data if row["delay"] is not None), key=lambda row: -row["delay"])
    return {
        "start": path["start"],
        "end": path["Endpoint"],
        "group": path.get("Path Group", "?"),
        "slack": path["slack"],
        "met": path["met"],
        "launch": launch,
        "launch_kind": launch_kind,
        "capture": capture,
        "capture_kind": capture_kind,
        "data": path["arrival"] - (data[0]["time"] - data[0]["delay"]) if data else 0.0,
        "stages": stages[:STAGE_COUNT],
    }


def picoseconds(value):
    return f"{value * 1000:.1f}"


def excerpt(folder):
    out = []
    for check, corner, name, path_type in REPORTS:
        report = folder / "timing" / MODE / corner / name
        if not report.is_file():
            raise ReportError(f"{report}: missing")
        paths = parse_paths(report)
        wrong = [path for path in paths if path["Path Type"] != path_type]
        if wrong:
            raise ReportError(f"{report}:{wrong[0]['line']}: path type {wrong[0]['Path Type']}, expected {path_type}")
        worst = sorted(paths, key=lambda path: path["slack"])[:PATH_COUNT]
        out.append(f"{check} at {corner}, mode {MODE}: {len(worst)} worst of {len(paths)} reported paths (ps)")
        for rank, path in enumerate(worst, 1):
            summary = summarize(path)
            verdict = "met" if summary["met"] else "VIOLATED"
            out.append(f"  {rank}. slack {picoseconds(summary['slack'])} ({verdict}), group {summary['group']}")
            out.append(f"     from {summary['start']}")
            out.append(f"     to   {summary['end']}")
            launch_label = "launch clock" if summary["launch_kind"] == "clock" else "launch port reference"
            capture_label = "capture clock" if summary["capture_kind"] == "clock" else "capture port reference"
            out.append(f"     {launch_label} {picoseconds(summary['launch'])}, {capture_label} {picoseconds(summary['capture'])}, data path {picoseconds(summary['data'])}")
            for stage in summary["stages"]:
                out.append(f"       {picoseconds(stage['delay']):>6}  {stage['text']}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders (build/signoff/NAME)")
    arguments = parser.parse_args()
    status = 0
    for folder in arguments.folders:
        try:
            if not folder.is_dir():
                raise ReportError(f"{folder}: not a folder")
            lines = excerpt(folder)
        except ReportError as error:
            print(f"path_excerpts: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"== {folder}")
        print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
