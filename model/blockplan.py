#!/usr/bin/env python3
"""Block passes of UNZIP, ZIP, LOAD and STORE as the RTL builds them: beat tables, byte select, plans and their check."""
import argparse
import itertools
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from vpu_model import LANES, SLICE_BYTES

NF_RANGE = range(2, 9)
DIRECTIONS = ("unzip", "zip")


# REFERENCE BYTE MAP

def unzip_source(eew, nf, f, d):
    """Entry of the lane's block and byte in it that give byte d of field f (UNZIP)."""
    width = 1 << eew
    per_slice = SLICE_BYTES // width
    element, part = divmod(d, width)
    position = element * nf + f
    return position // per_slice, (position % per_slice) * width + part


def zip_source(eew, nf, u, d):
    """Field and byte of its slice that give byte d of block slice u (ZIP)."""
    width = 1 << eew
    per_slice = SLICE_BYTES // width
    element, part = divmod(d, width)
    position = u * per_slice + element
    return position % nf, (position // nf) * width + part


# BEAT TABLES

def table_items(direction, nf):
    """What each source lane sends in a window: (block, slice, destination, row in the window)."""
    items = [[] for _ in range(LANES)]
    for b in (0, 1):
        for index in range(4 * nf):
            if direction == "unzip":
                x, y, row = index % 4, index // nf, b * nf + index // 4
            else:
                x, y, row = index // nf, index % 4, b * nf + index // 4
            items[x].append((b, index, y, row))
    return items


def beat_parity(direction, x, y, row, shift):
    """Parity of the beats that may carry a slice. An UNZIP source lane with
    lead reads one cycle ahead of its beat, and a ZIP destination lane with
    lag writes one cycle behind it; either read or write must fall on the
    row's parity."""
    if direction == "unzip":
        return (row + shift[x]) % 2
    return (row + shift[y]) % 2


def shapes(rotated):
    if rotated:
        return [tuple((x + amount) % LANES for x in range(LANES)) for amount in range(LANES)]
    rotations = shapes(True)
    return rotations + [shape for shape in itertools.permutations(range(LANES))
                        if shape not in rotations]


def search_table(direction, nf, shift, rotated):
    """Beats 0 to 2nf-1 of a window, each a list of (block, slice) by source
    lane, or None when no table exists. Slices of one source lane with the
    same destination and beat parity are alike to the search, so it keeps
    them in order and searches only over the shape of each beat."""
    pools = {}
    for x, items in enumerate(table_items(direction, nf)):
        for b, index, y, row in items:
            pools.setdefault((x, y, beat_parity(direction, x, y, row, shift)), []).append((b, index))
    for pool in pools.values():
        pool.sort()
    taken = {key: 0 for key in pools}
    beats = []
    options = shapes(rotated)

    def left(x, y, parity):
        key = (x, y, parity)
        return len(pools.get(key, ())) - taken.get(key, 0)

    def possible(k):
        """The slices left for each parity must fill the beats left of that
        parity exactly once per lane pair shape: every destination as often
        as every source, and for rotations every amount alike in each lane."""
        for parity in (0, 1):
            beats_left = len(range(k + (k % 2 != parity), 2 * nf, 2))
            for lane in range(LANES):
                if sum(left(lane, y, parity) for y in range(LANES)) != beats_left:
                    return False
                if sum(left(x, lane, parity) for x in range(LANES)) != beats_left:
                    return False
            if rotated:
                for amount in range(LANES):
                    if len({left(x, (x + amount) % LANES, parity) for x in range(LANES)}) > 1:
                        return False
        return True

    def extend(k):
        if not possible(k):
            return False
        if k == 2 * nf:
            return True
        parity = k % 2
        for shape in options:
            keys = [(x, shape[x], parity) for x in range(LANES)]
            if any(taken.get(key, 0) >= len(pools.get(key, ())) for key in keys):
                continue
            beats.append([pools[key][taken[key]] for key in keys])
            for key in keys:
                taken[key] += 1
            if extend(k + 1):
                return True
            for key in keys:
                taken[key] -= 1
            beats.pop()
        return False

    return [list(beat) for beat in beats] if extend(0) else None


def shift_choices():
    """Lead or lag lanes in order of preference: none, lanes 1 and 3, then the rest."""
    sets = [(), (1, 3)]
    for size in range(1, LANES + 1):
        sets += [lanes for lanes in itertools.combinations(range(LANES), size) if lanes not in sets]
    return [tuple(int(lane in lanes) for lane in range(LANES)) for lanes in sets]


def make_table(direction, nf):
    for shift in shift_choices():
        if search_table(direction, nf, shift, False) is None:
            continue
        beats = search_table(direction, nf, shift, True)
        rotated = beats is not None
        if not rotated:
            beats = search_table(direction, nf, shift, False)
        return dict(direction=direction, nf=nf, shift=shift, rotated=rotated, beats=beats)
    raise RuntimeError("no beat table for %s nf = %d" % (direction, nf))


TABLES = {}


def table(direction, nf):
    if (direction, nf) not in TABLES:
        TABLES[(direction, nf)] = make_table(direction, nf)
    return TABLES[(direction, nf)]


def destination(direction, nf, index):
    return index // nf if direction == "unzip" else index % 4


# VERILOG

VERILOG_COMMAND = "python3 model/blockplan.py --verilog rtl/vpu_block_table.v"


def verilog_table():
    lines = ["// Beat tables of the block passes, generated by `%s`, not to be edited." % VERILOG_COMMAND,
             "module vpu_block_table (",
             "    input  wire        zip,        // 0 UNZIP (and LOAD), 1 ZIP (and STORE)",
             "    input  wire [2:0]  nf_code,    // nf - 1, 1 to 7",
             "    input  wire [3:0]  beat,       // k, 0 to 2*nf - 1",
             "    output reg  [3:0]  block,      // bit x: block b of the slice that source lane x sends",
             "    output reg  [19:0] slice,      // bits 5x+4:5x: s (UNZIP) or t (ZIP) of source lane x",
             "    output reg  [3:0]  shifted,    // bit x: lane x reads a cycle ahead (UNZIP) or writes a cycle behind (ZIP)",
             "    output reg         rotated     // every beat of this nf is one rotation of all four lanes",
             ");",
             "",
             "    // SHIFTED LANES AND ROTATION",
             "    always @(*) begin",
             "        shifted = 4'b0000;",
             "        rotated = 1'b0;",
             "        case ({zip, nf_code})"]
    for zip, direction in enumerate(DIRECTIONS):
        for nf in NF_RANGE:
            entry = table(direction, nf)
            bits = "".join(str(entry["shift"][x]) for x in reversed(range(LANES)))
            lines.append("            4'b%d%s: begin shifted = 4'b%s; rotated = 1'b%d; end"
                         % (zip, format(nf - 1, "03b"), bits, int(entry["rotated"])))
    lines += ["            default: ;",
              "        endcase",
              "    end",
              "",
              "    // BEATS",
              "    always @(*) begin",
              "        block = 4'b0000;",
              "        slice = 20'd0;",
              "        case ({zip, nf_code, beat})"]
    for zip, direction in enumerate(DIRECTIONS):
        for nf in NF_RANGE:
            lines.append("            // %s nf = %d" % (direction.upper(), nf))
            for k, beat in enumerate(table(direction, nf)["beats"]):
                blocks = "".join(str(beat[x][0]) for x in reversed(range(LANES)))
                slices = "_".join(format(beat[x][1], "05b") for x in reversed(range(LANES)))
                lines.append("            8'b%d_%s_%s: begin block = 4'b%s; slice = 20'b%s; end"
                             % (zip, format(nf - 1, "03b"), format(k, "04b"), blocks, slices))
    lines += ["            default: ;",
              "        endcase",
              "    end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


# TABLE LISTING

def table_rows(direction, nf):
    """One text row per beat: k, then block.slice and destination for each source lane."""
    entry = table(direction, nf)
    rows = []
    for k, beat in enumerate(entry["beats"]):
        rows.append([str(k)] + ["%d.%d>%d" % (b, index, destination(direction, nf, index))
                                for b, index in beat])
    return rows


def run_tables():
    for direction in DIRECTIONS:
        for nf in NF_RANGE:
            entry = table(direction, nf)
            lanes = [str(x) for x in range(LANES) if entry["shift"][x]]
            print("%s nf = %d, %s, %s lanes %s" % (direction.upper(), nf,
                                                 "rotator" if entry["rotated"] else "slice select",
                                                 "lead" if direction == "unzip" else "lag",
                                                 ",".join(lanes) or "none"))
            for row in table_rows(direction, nf):
                print("    " + "  ".join("%-8s" % item for item in row))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", action="store_true", help="print the beat tables")
    parser.add_argument("--verilog", metavar="FILE", help="write the beat tables as vpu_block_table")
    arguments = parser.parse_args()
    if arguments.verilog:
        Path(arguments.verilog).write_text(verilog_table())
        return 0
    if arguments.tables:
        return run_tables()
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
