#!/usr/bin/env python3
"""Prove a mutated module equal to the committed one, or find it different."""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

LANE_FILES = ["vpu_lane.v", "lane_banks.v", "lane_sram_256x64.v", "lane_collector.v",
              "lane_transpose_buffer.v", "lane_shuffle.v", "lane_alu.v", "lane_merge.v",
              "lane_control.v"]

# SCOPES
# scan_en is either a free input of the miter or tied low, as in functional mode.
# Yosys's own reader cannot evaluate the constant functions that build the lane's
# plan and source tables, so those scopes are read with the slang plugin.
SCOPES = {
    "sequencer":    dict(top="vpu_sequencer",
                         files=["vpu_sequencer.v", "vpu_sequencer_probe.v", "vpu_block_table.v"],
                         ungate=False, scan_low=False, macros=False, slang=False),
    "lane_control": dict(top="lane_control", files=["lane_control.v"],
                         ungate=True, scan_low=False, macros=False, slang=False),
    "lane_shuffle": dict(top="lane_shuffle", files=["lane_shuffle.v"],
                         ungate=True, scan_low=False, macros=False, slang=True),
    "lane":         dict(top="vpu_lane", files=LANE_FILES,
                         ungate=True, scan_low=True, macros=True, slang=True),
}

# MUTANTS
# name: (scope, expected verdict, listed miss)
MUTANTS = {
    "top100":          ("sequencer",    "PROVED",  False),
    "top102":          ("sequencer",    "PROVED",  False),
    "top104":          ("sequencer",    "PROVED",  False),
    "top6":            ("lane_shuffle", "PROVED",  False),
    "lane28":          ("lane",         "DIFFERS", False),
    "lane91":          ("lane",         "DIFFERS", False),
    "lane98":          ("lane",         "DIFFERS", False),
    "bad_store_chain": ("sequencer",    "DIFFERS", False),
}


class ProofError(Exception):
    pass


# CLOCK GATES AS ENABLES
def split_pins(body):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth, start = 1, match.end()
        index = start
        while depth:
            if index >= len(body):
                raise ProofError("unbalanced pin list: " + body.strip())
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        pins[match.group(1)] = body[start:index - 1].strip()
    return pins


def ungate(text, name):
    """Replace every vpu_clock_gate by an enable on the blocks that its clock drives.

    The gate's latch is transparent while the clock is low and the enable comes
    from a register, so sampling the enable at the rising edge is the same.
    """
    instance = re.compile(r"vpu_clock_gate\s+\w+\s*\((.*?)\);\n?", re.S)
    gates = [split_pins(match.group(1)) for match in instance.finditer(text)]
    text = instance.sub("", text)
    for pins in gates:
        gated = pins["gated_clk"]
        block = re.compile(r"always\s*@\(\s*posedge\s+%s\s*\)\s*begin" % re.escape(gated))
        text, count = block.subn("always @(posedge %s) if ((%s) | (%s)) begin"
                                 % (pins["clk"], pins["enable"], pins["test_enable"]), text)
        if count == 0:
            raise ProofError("%s: no block on gated clock %s" % (name, gated))
        text = re.sub(r"wire\s+%s\s*;" % re.escape(gated), "", text)
        if re.search(r"\b%s\b" % re.escape(gated), text):
            raise ProofError("%s: gated clock %s still used" % (name, gated))
    if "vpu_clock_gate" in text:
        raise ProofError("%s: clock gate left after rewrite" % name)
    return text, len(gates)


# SOURCES
def prepare(side, scope, patch=None):
    side.mkdir(parents=True)
    for name in scope["files"]:
        shutil.copy(ROOT / "rtl" / name, side / name)
    if patch:
        before = {name: (side / name).read_text() for name in scope["files"]}
        (side / "rtl").symlink_to(".")
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", str(side), "-i", str(patch)],
                                capture_output=True, text=True)
        (side / "rtl").unlink()
        if result.returncode != 0:
            raise ProofError("patch failed: " + (result.stdout + result.stderr).strip())
        if all((side / name).read_text() == before[name] for name in scope["files"]):
            raise ProofError("patch changed none of " + " ".join(scope["files"]))
    if scope["ungate"]:
        for name in scope["files"]:
            path = side / name
            text, _ = ungate(path.read_text(), name)
            path.write_text(text)
    sources = [side / name for name in scope["files"]]
    if scope["macros"]:
        sources.insert(0, HERE / "macro_stub.v")
    return sources


def read_side(sources, scope, label):
    top = scope["top"]
    names = " ".join(str(path) for path in sources)
    if scope["slang"]:
        lines = ["read_slang %s --top %s" % (names, top)]
    else:
        lines = ["read_verilog -sv " + names]
    lines += ["hierarchy -check -top " + top,
             "proc; flatten; memory -nomap; memory_map; opt_clean; setundef -zero"]
    if scope["scan_low"]:
        lines.append("delete -port %s/w:scan_en; setundef -undriven -zero" % top)
    if scope["macros"]:
        # The bank macros become ports, so both sides read the same data and
        # every macro pin is compared.
        lines.append("select -assert-min 1 t:fakeram_256x64; expose -evert t:fakeram_256x64; opt_clean")
    lines += ["rename %s %s" % (top, label), "design -stash " + label]
    return lines


def miter_script(gold, gate, scope):
    lines = ["plugin -i slang"] if scope["slang"] else []
    lines += read_side(gold, scope, "gold") + read_side(gate, scope, "gate")
    lines += ["design -copy-from gold -as gold gold",
              "design -copy-from gate -as gate gate",
              "miter -equiv -flatten gold gate miter",
              "hierarchy -top miter"]
    if scope["scan_low"]:
        lines.append("select -assert-none miter/w:in_scan_en")
    lines += ["setundef -undriven -zero",
              "setundef -init -zero",
              "async2sync"]
    if scope["slang"]:
        # The slang reader leaves the table selects 32 bits wide, and mapped at that
        # width the lane's tables need over 20 GB.
        lines.append("opt -fast; wreduce; peepopt; opt -fast")
    lines += ["techmap; opt -fast; dffunmap; aigmap; opt_clean",
              "setundef -zero",
              "select -assert-count 1 miter/o:*",
              "write_aiger -zinit miter.aig",
              "stat"]
    return "\n".join(lines) + "\n"


# PROOF
def verdict_of(log):
    if re.search(r"^Property proved\.", log, re.M):
        return "PROVED"
    match = re.search(r"^Output 0 of miter \S+ was asserted in frame (\d+)\.", log, re.M)
    if match:
        return "DIFFERS (frame %s)" % match.group(1)
    return "UNDECIDED"


def prove(name, out, time_limit):
    scope = SCOPES[MUTANTS[name][0]]
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    start = time.monotonic()
    try:
        gold = prepare(work / "gold", scope)
        gate = prepare(work / "gate", scope, HERE / (name + ".patch"))
        (work / "miter.ys").write_text(miter_script(gold, gate, scope))
        try:
            synth = subprocess.run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], cwd=work,
                                   capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            raise ProofError("yosys time-out")
        if synth.returncode != 0:
            raise ProofError("yosys exit %d, see %s" % (synth.returncode, work / "yosys.log"))

        start = time.monotonic()
        commands = "read_aiger miter.aig; print_stats; pdr -T %d; write_cex -a cex.txt" % time_limit
        try:
            abc = subprocess.run(["yosys-abc", "-c", commands], cwd=work,
                                 capture_output=True, text=True, timeout=time_limit + 60)
            log = abc.stdout + abc.stderr
            note = "" if abc.returncode == 0 else "yosys-abc exit %d" % abc.returncode
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode(errors="replace")
            note = "time-out"
        (work / "abc.log").write_text(log)
        verdict = verdict_of(log)
        if verdict == "UNDECIDED":
            verdict += " (%s)" % (note or "no answer within %d s" % time_limit)
        elif note:
            verdict = "UNDECIDED (%s)" % note
    except ProofError as error:
        verdict = "UNDECIDED (%s)" % error
    return name, verdict, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutants", nargs="+", choices=sorted(MUTANTS))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=900)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            sys.exit("missing tool: " + tool)

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
        jobs = [pool.submit(prove, name, out, args.time_limit) for name in args.mutants]
        for job in concurrent.futures.as_completed(jobs):
            name, verdict, seconds = job.result()
            results[name] = (verdict, seconds)
            print("%-16s %-40s %6.1f s" % (name, verdict, seconds), flush=True)

    # SUMMARY
    misses = []
    for name in args.mutants:
        verdict, _ = results[name]
        expected, listed = MUTANTS[name][1:]
        if verdict.split()[0] != expected:
            misses.append("%s: %s, expected %s%s"
                          % (name, verdict, expected, " (listed miss)" if listed else ""))
    with open(out / "verdicts.txt", "a") as record:
        for name in args.mutants:
            record.write("%s %s %.1f s\n" % (name, *results[name]))
    for line in misses:
        print("MISS " + line)
    print("%d of %d as expected" % (len(args.mutants) - len(misses), len(args.mutants)))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
