#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

BENCH = "tests/scan/scan_tb.sv"
CHAIN_LINE = re.compile(r"^chain (\d+) (\S+) (\S+) length (\d+) tail (\S+)$")
ELEMENT_LINE = re.compile(r"^  (\d+) (\S+) ([01]) (\d+)$")
ICG_MASTER = re.compile(r"\b(ICG\w*_ASAP7_75t_(?:L|SL|R))\s")


class ChainError(Exception):
    pass


# CHAIN LIST
def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        header = CHAIN_LINE.match(line)
        element = ELEMENT_LINE.match(line)
        if header:
            chains.append({"index": int(header.group(1)), "in": header.group(2), "out": header.group(3),
                           "length": int(header.group(4)), "tail": header.group(5), "elements": []})
        elif element and chains:
            chains[-1]["elements"].append((int(element.group(1)), element.group(2),
                                           int(element.group(3)), int(element.group(4))))
        else:
            raise ChainError(f"{path}:{number}: line not understood: {line}")
    if not chains:
        raise ChainError(f"{path}: no chain")
    return chains


# A flop passes its scan value on from QN, so it inverts. A segment through a
# lane is that lane's whole chain, whose tail already restores the polarity.
def chain_polarity(chain):
    position = 0
    parity = 0
    for element_position, name, inverted, length in chain["elements"]:
        if element_position != position:
            raise ChainError(f"chain {chain['index']}: {name} at position {element_position}, expected {position}")
        if inverted != parity:
            raise ChainError(f"chain {chain['index']}: {name} marked inverted={inverted}, expected {parity}")
        is_segment = "/scan_in[" in name
        if not is_segment and length != 1:
            raise ChainError(f"chain {chain['index']}: flop {name} has length {length}")
        position += length
        parity ^= 0 if is_segment else 1
    if position != chain["length"]:
        raise ChainError(f"chain {chain['index']}: elements add up to {position}, header says {chain['length']}")
    if chain["tail"].startswith("INV"):
        parity ^= 1
    elif not chain["tail"].startswith("BUF"):
        raise ChainError(f"chain {chain['index']}: tail {chain['tail']} is neither a buffer nor an inverter")
    return parity


# CELL MODELS
# The Liberty reader gives every combinational cell, flop and latch, but no
# model for the integrated clock gates, whose function is a state table.
def write_models(kit_dir, netlists, out_dir):
    libraries = []
    for flavour in ("LVT", "SLVT"):
        for family in ("INVBUF", "AO", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{kit_dir}/lib/NLDM/asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise ChainError(f"no {family} {flavour} Liberty under {kit_dir}/lib/NLDM")
            libraries.append(found[0])
    models = f"{out_dir}/cells.v"
    commands = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(models):
        raise ChainError(f"cell models not written: {result.stderr.strip()[-400:]}")
    text = open(models).read()

    # Clock gates are left as empty boxes, and are replaced below.
    masters = set()
    for netlist in netlists:
        masters.update(ICG_MASTER.findall(open(netlist).read()))
    for master in masters:
        text = re.sub(rf"module {master}\(.*?endmodule\n", "", text, flags=re.S)
    with open(models, "w") as channel:
        channel.write(text)
        for master in sorted(masters):
            channel.write(f"""
module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
""")
    return models, sorted(masters)


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a netlist")
    parser.add_argument("--top", required=True, help="module of the level, vpu_lane or vpu_top")
    parser.add_argument("--chains", required=True, help="scan_chains.txt that the stitch wrote")
    parser.add_argument("--work", required=True, help="folder for the build and the logs")
    parser.add_argument("--kit", default="build/kit/asap7", help="the build's copy of the kit")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds for the build and the run each")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    args = parser.parse_args()

    try:
        for path in [args.chains, BENCH, *args.netlists, *args.models]:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ChainError(f"{path} is missing or empty")
        os.makedirs(args.work, exist_ok=True)

        chains = read_chains(args.chains)
        if [chain["index"] for chain in chains] != list(range(len(chains))):
            raise ChainError(f"{args.chains}: chains are not numbered 0 to {len(chains) - 1}")
        table = f"{args.work}/chains.hex"
        with open(table, "w") as channel:
            for chain in chains:
                channel.write(f"{chain['length']:08x} {chain_polarity(chain):08x}\n")
        for chain in chains:
            print(f"chain {chain['index']}: {chain['in']} to {chain['out']}, {chain['length']} flops, "
                  f"tail {chain['tail']}, {'inverting' if chain_polarity(chain) else 'not inverting'}")

        models, gates = write_models(args.kit, args.netlists, args.work)
        print(f"clock gate models: {' '.join(gates) or 'none'}")
    except (ChainError, OSError) as error:
        print(f"FAIL check_scan: {error}")
        return 1

    # BUILD
    # Unconnected functional inputs are left to the simulator, since every
    # flop takes SI while scan_en is high.
    build = [
        "verilator", "--binary", "--timing", "-O1", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN",
        "--top-module", "scan_tb", f"-DSCAN_TOP={args.top}", f"-GCHAINS={len(chains)}",
        "-j", str(args.threads), "--Mdir", f"{args.work}/obj", "-o", "scan_sim",
        BENCH, models, *args.models, *args.netlists,
    ]
    try:
        with open(f"{args.work}/build.log", "w") as log:
            result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        print(f"FAIL check_scan: the build ran past {args.time_limit} s")
        return 1
    if result.returncode != 0:
        print(f"FAIL check_scan: the build failed, see {args.work}/build.log")
        return 1

    # RUN
    run = [f"{args.work}/obj/scan_sim", "+verilator+rand+reset+2", f"+chains={table}"]
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        print(f"FAIL check_scan: the run went past {args.time_limit} s")
        return 1
    with open(f"{args.work}/sim.log", "w") as log:
        log.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("ERROR", "SCAN", "chain"))]
    print("\n".join(lines[:60]))
    if result.returncode != 0 or any(line.startswith("ERROR") for line in lines) or "SCAN PASS" not in result.stdout:
        print(f"FAIL check_scan: see {args.work}/sim.log")
        return 1
    print("PASS check_scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
