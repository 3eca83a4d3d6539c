#!/usr/bin/env python3
"""Block passes of UNZIP, ZIP, LOAD and STORE as built: beat tables, byte select, plans, check."""
import argparse
import itertools
import json
import multiprocessing
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from fullrate import random_state, reference
from vpu_model import (LANES, LOAD, MOVE, REGISTER_BYTES, ROW_BYTES, ROWS, SLICE_BYTES, STORE,
                       UNZIP, ZIP, Op, mask_index)

NF_RANGE = range(2, 9)
DIRECTIONS = ("unzip", "zip")
SEEDS = (1, 2, 3)
GAPS = range(12)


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
            key = (x, y, beat_parity(direction, x, y, row, shift))
            pools.setdefault(key, []).append((b, index))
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


def check_table(entry):
    """Rule breaks of one beat table."""
    failures = []
    direction, nf, shift, beats = entry["direction"], entry["nf"], entry["shift"], entry["beats"]
    items = table_items(direction, nf)
    owner = {(b, index): (x, y, row) for x in range(LANES) for b, index, y, row in items[x]}
    sent = defaultdict(int)
    if len(beats) != 2 * nf:
        failures.append("%s nf = %d has %d beats, a window has %d"
                        % (direction.upper(), nf, len(beats), 2 * nf))
    for k, beat in enumerate(beats):
        senders, receivers, amounts = [], [], set()
        for column, (b, index) in enumerate(beat):
            if (b, index) not in owner:
                failures.append("beat %d names slice %d of block %d, which the window lacks"
                                % (k, index, b))
                continue
            x, y, row = owner[(b, index)]
            sent[(b, index)] += 1
            senders.append(x)
            receivers.append(y)
            amounts.add((y - x) % LANES)
            if x != column:
                failures.append("beat %d: column %d names slice %d.%d, which lane %d holds"
                                % (k, column, b, index, x))
            if beat_parity(direction, x, y, row, shift) != k % 2:
                failures.append("beat %d: slice %d.%d of window row %d falls on the wrong parity"
                                % (k, b, index, row))
        for lane in set(senders):
            if senders.count(lane) > 1:
                failures.append("beat %d sends from lane %d twice" % (k, lane))
        for lane in set(receivers):
            if receivers.count(lane) > 1:
                failures.append("beat %d sends to lane %d twice" % (k, lane))
        if entry["rotated"] and len(amounts) > 1:
            failures.append("rotator beat %d moves by %s slices" % (k, sorted(amounts)))
    for key in owner:
        if sent[key] != 1:
            failures.append("slice %d.%d is sent %d times" % (key + (sent[key],)))
    return failures


# BYTE SELECT

def select_table(direction, eew, nf):
    """Pack order and per-sub-entry write of an UNZIP, or per-sub-entry write
    and unpack of a ZIP. A write is (rotation in elements, first enabled
    element, enabled elements)."""
    count = SLICE_BYTES >> eew
    if direction == "unzip":
        pack, write = [], []
        for q in range(nf):
            positions = [q * count + p for p in range(count)]
            pack.append(sorted(range(count), key=lambda p: (positions[p] % nf, positions[p])))
            runs, offset = [], 0
            for f in range(nf):
                members = [position for position in positions if position % nf == f]
                first = members[0] // nf if members else 0
                runs.append([(first - offset) % count, first, len(members)])
                offset += len(members)
            write.append(runs)
        return dict(pack=pack, write=write)
    write = [[None] * nf for _ in range(nf)]
    runs = {}
    for u in range(nf):
        offset = 0
        for f in range(nf):
            members = [i for i in range(count) if (i * nf + f) // count == u]
            first = members[0] if members else 0
            runs[(u, f)] = (offset, first)
            write[f][u] = [(offset - first) % count, offset, len(members)]
            offset += len(members)
    unpack = []
    for u in range(nf):
        order = []
        for e in range(count):
            n = u * count + e
            offset, first = runs[(u, n % nf)]
            order.append(offset + n // nf - first)
        unpack.append(order)
    return dict(write=write, unpack=unpack)


def rotated_writes(eew, run):
    """(sub-entry byte, input byte) pairs of one sub-entry write."""
    width = 1 << eew
    count = SLICE_BYTES >> eew
    rotation, first, enabled = run
    pairs = []
    for position in range(first, first + enabled):
        source = (position - rotation) % count
        pairs += [(position * width + part, source * width + part) for part in range(width)]
    return pairs


def element_bytes(eew, order):
    width = 1 << eew
    return [element * width + part for element in order for part in range(width)]


def select_failures(direction, eew, nf, select):
    """The select against the reference byte map, with symbolic bytes."""
    count = SLICE_BYTES >> eew
    failures = []
    try:
        if direction == "unzip":
            entries = {f: [None] * SLICE_BYTES for f in range(nf)}
            for q in range(nf):
                if sorted(select["pack"][q]) != list(range(count)):
                    failures.append("pack of entry %d is no order of its elements" % q)
                    continue
                packed = [(q, byte) for byte in element_bytes(eew, select["pack"][q])]
                for f in range(nf):
                    for position, source in rotated_writes(eew, select["write"][q][f]):
                        if entries[f][position] is not None:
                            failures.append("entry %d writes byte %d of sub-entry %d again"
                                            % (q, position, f))
                        entries[f][position] = packed[source]
            for f in range(nf):
                for d in range(SLICE_BYTES):
                    if entries[f][d] != unzip_source(eew, nf, f, d):
                        failures.append("UNZIP e%d nf %d: sub-entry %d byte %d holds %s, the "
                                        "reference %s" % (8 << eew, nf, f, d, entries[f][d],
                                                          unzip_source(eew, nf, f, d)))
        else:
            entries = {u: [None] * SLICE_BYTES for u in range(nf)}
            for f in range(nf):
                for u in range(nf):
                    for position, source in rotated_writes(eew, select["write"][f][u]):
                        if entries[u][position] is not None:
                            failures.append("field %d writes byte %d of sub-entry %d again"
                                            % (f, position, u))
                        entries[u][position] = (f, source)
            for u in range(nf):
                if not all(0 <= item < count for item in select["unpack"][u]):
                    failures.append("unpack %d selects outside the sub-entry" % u)
                    continue
                out = [entries[u][byte] for byte in element_bytes(eew, select["unpack"][u])]
                for d in range(SLICE_BYTES):
                    if out[d] != zip_source(eew, nf, u, d):
                        failures.append("ZIP e%d nf %d: block slice %d byte %d is %s, the "
                                        "reference %s" % (8 << eew, nf, u, d, out[d],
                                                          zip_source(eew, nf, u, d)))
    except (IndexError, KeyError, TypeError, ValueError) as error:
        failures.append("%s e%d nf %d: malformed select (%s)" % (direction.upper(), 8 << eew, nf,
                                                                  error))
    return failures


def prove_select():
    """Every eew, nf, entry, field and block slice; returns failures and the count of selects."""
    failures, proved = [], 0
    for direction in DIRECTIONS:
        for eew in range(4):
            for nf in NF_RANGE:
                failures += select_failures(direction, eew, nf, select_table(direction, eew, nf))
                proved += 1
    return failures, proved


# PLANS
# A pass is a dict that JSON can hold: the operation, its beat table and
# select, its windows, the lane control words as (cycle, lane, field, value)
# with the cycle that of the word's C1, and the shifter's sends by beat.

def op_direction(op):
    return "unzip" if op.opcode in (UNZIP, LOAD) else "zip"


def op_groups(op):
    if op.opcode in (UNZIP, MOVE):
        return op.vs1, op.vd
    if op.opcode == LOAD:
        return op.vt, op.vd
    if op.opcode == ZIP:
        return op.vs1, op.vd
    return op.vs1, op.vt


def block_count(op):
    return (op.vl - 1) // op.per_row + 1


def slice_status(op, offset, row, lane):
    """lo, hi, whether the slice holds a body element by vl, and whether its
    commit needs the old value, for destination register offset."""
    elements = op.elements
    if op_direction(op) == "unzip":
        low, high = 0, op.vl
    else:
        low, high = 0, max(0, min(op.vl * op.nf - offset * elements, elements))
    first = row * op.per_row + lane * op.per_slice
    body = first < high
    tail_kept = op.ta == 0 and op.opcode != STORE and first + op.per_slice > high
    old = body and (tail_kept or (op.vm == 0 and op.ma == 0))
    return low, high, body, old


def window_needs_old(op, w):
    rows = [r for r in (2 * w, 2 * w + 1) if r < block_count(op)]
    if op_direction(op) == "unzip":
        return any(slice_status(op, f, r, j)[3] for r in rows for f in range(op.nf)
                   for j in range(LANES))
    for r in rows:
        for t in range(4 * op.nf):
            g = r * op.nf + t // 4
            if slice_status(op, g // ROWS, g % ROWS, t % 4)[3]:
                return True
    return False


def first_read_offset(op, entry):
    """First read of a block pass before T(0)."""
    if op_direction(op) == "zip":
        return 2 * op.nf + 1
    return max(entry["shift"])


def plan_block(op, earliest, entry=None):
    """A block pass whose first read is the first one allowed at or after earliest."""
    direction, nf = op_direction(op), op.nf
    entry = entry or table(direction, nf)
    select = select_table(direction, op.eew, nf)
    source, target = op_groups(op)
    count = block_count(op)
    shift = entry["shift"]
    controls, sends, windows = [], [], []
    masked = int(op.vm == 0)

    def add(cycle, lane, name, value):
        controls.append([cycle, lane, name, value])

    start = earliest + first_read_offset(op, entry)
    start += start % 2
    for w in range((count + 1) // 2):
        alone = window_needs_old(op, w)
        windows.append([start, alone])
        base = 2 * (w % 2)
        if direction == "unzip":
            for k, beat in enumerate(entry["beats"]):
                pairs = []
                for x, (b, index) in enumerate(beat):
                    g = (2 * w + b) * nf + index // 4
                    register, row = source + g // ROWS, g % ROWS
                    port = "AB"[k % 2]
                    y, q = index // nf, index % nf
                    add(start + k - shift[x], x, "rd", [register, row, port])
                    add(start + k, x, "fire", ["pack", port, register, row, q])
                    add(start + k, y, "bk_wr", [base + b, q, w])
                    pairs.append([x, y])
                sends.append([start + k, entry["rotated"], pairs])
            for i in range(2 * nf):
                cycle, b, f = start + 2 * nf + 1 + i, (i + 1) % 2, i // 2
                r = 2 * w + b
                if r >= count:
                    continue
                for j in range(LANES):
                    low, high, body, old = slice_status(op, f, r, j)
                    if not body:
                        continue
                    if old:
                        add(cycle, j, "rd", [target + f, r, "C"])
                        add(cycle, j, "old_take", [target + f, r])
                    add(cycle, j, "bk_rd", [base + b, f, w])
                    add(cycle, j, "wr", [target + f, r, low, high, int(old), masked, "buffer"])
        else:
            for i in range(2 * nf):
                cycle, b, f = start - 2 * nf - 1 + i, (i + 1) % 2, i // 2
                for x in range(LANES):
                    add(cycle, x, "rd", [source + f, 2 * w + b, "A"])
                    add(cycle, x, "bk_wr", [base + b, f, w, source + f, 2 * w + b])
            for k, beat in enumerate(entry["beats"]):
                pairs = []
                for x, (b, index) in enumerate(beat):
                    y, u = index % 4, index % nf
                    g = (2 * w + b) * nf + index // 4
                    offset, row = g // ROWS, g % ROWS
                    add(start + k, x, "bk_rd", [base + b, u, w])
                    add(start + k, x, "fire", ["unpack", None, source, 2 * w + b, u])
                    pairs.append([x, y])
                    low, high, body, old = slice_status(op, offset, row, y)
                    if not body:
                        continue
                    cycle = start + k + shift[y]
                    if old:
                        add(cycle, y, "rd", [target + offset, row, "C"])
                        add(cycle, y, "old_take", [target + offset, row])
                    add(cycle, y, "wr", [target + offset, row, low, high, int(old), 0,
                                         "lag" if shift[y] else "shf_in"])
                sends.append([start + k, entry["rotated"], pairs])
        start += 4 * nf + 2 if alone else 2 * nf
    return finish_pass(dict(op=op.__dict__.copy(), kind=direction, table=entry,
                            select=select, windows=windows, controls=controls, sends=sends,
                            bk_mask=int(direction == "zip" and op.vm == 0 and op.ma == 0)))


def plan_move(op, earliest):
    """A class 1 MOVE from row 0, one row a cycle."""
    start = earliest + earliest % 2
    controls, sends = [], []
    for r in range(block_count(op)):
        for x in range(LANES):
            controls.append([start + r, x, "rd", [op.vs1, r, "A"]])
            controls.append([start + r, x, "fire", ["pass", "A", op.vs1, r, None]])
            controls.append([start + r, x, "wr", [op.vd, r, 0, op.vl, 0, 0, "shf_in"]])
        sends.append([start + r, True, [[x, x] for x in range(LANES)]])
    return finish_pass(dict(op=op.__dict__.copy(), kind="move", table=None,
                            select=None, windows=[], controls=controls, sends=sends, bk_mask=0))


def finish_pass(item):
    """Cycles of the pass: first read, last commit, last action, beats."""
    reads = [cycle for cycle, lane, name, value in item["controls"] if name == "rd"]
    writes = [cycle for cycle, lane, name, value in item["controls"] if name == "wr"]
    beats = [send[0] for send in item["sends"]]
    item["first_read"] = min(reads)
    item["last_commit"] = max(writes) if writes else None
    if item["kind"] == "unzip":
        item["last_action"] = item["windows"][-1][0] + 4 * item["op"]["nf"]
    elif item["kind"] == "zip":
        item["last_action"] = max(beats) + 1
    else:
        item["last_action"] = max(reads)
    item["beats"] = len(beats)
    item["busy"] = max(beats) - min(beats) + 1
    item["commits"] = len(writes)
    return item


def plan_op(op, earliest=0):
    if op.opcode == MOVE:
        return plan_move(op, earliest)
    return plan_block(op, earliest)


def next_earliest(item):
    """First cycle in which the next pass may read: after a block pass two
    cycles after its last action, after a class 1 pass the cycle after its
    last read."""
    if item["kind"] == "move":
        return item["last_action"] + 1
    return item["last_action"] + 2


# LANE MODEL
# Stages from a word's C1: the collector entry is written at the end of C2,
# the fire is in C3, a ZIP buffer write at the end of C3 and its read in C2,
# shf_in is written at the end of C5, an UNZIP buffer read is in C5 and its
# write at the end of C6, the merge is in C6, the write register holds the
# slice in C7 (a read from then on sees it) and the bank write register in C8.

C2, C3, C5, C6, C7, C8 = 1, 2, 4, 5, 6, 7
COLLECTOR_ENTRIES = 1                   # the fewest, so every reuse of a port shows


class Run:
    def __init__(self):
        self.failures = []

    def fail(self, kind, text):
        if len(self.failures) < 200:
            self.failures.append("%s: %s" % (kind, text))


def op_of(item):
    return Op(**item["op"])


def simulate(passes, state, run, entries=COLLECTOR_ENTRIES):
    """Run the passes' control words through the four lanes and the shifter
    with bytes; returns the registers."""
    registers = [bytearray(register) for register in state.registers]
    mask = state.mask
    ops = [op_of(item) for item in passes]

    # CONTROL WORDS
    words = defaultdict(dict)
    for p, item in enumerate(passes):
        for cycle, lane, name, value in item["controls"]:
            word = words[(lane, cycle)]
            if name in word:
                run.fail("control", "lane %d cycle %d: %s is driven twice" % (lane, cycle, name))
                continue
            word[name] = (p, value)
    routes = {}
    for p, item in enumerate(passes):
        for cycle, rotated, pairs in item["sends"]:
            senders = [x for x, y in pairs]
            receivers = [y for x, y in pairs]
            for lane in set(senders):
                if senders.count(lane) > 1:
                    run.fail("shape", "beat at cycle %d sends from lane %d twice" % (cycle, lane))
            for lane in set(receivers):
                if receivers.count(lane) > 1:
                    run.fail("shape", "beat at cycle %d sends to lane %d twice" % (cycle, lane))
            amounts = {(y - x) % LANES for x, y in pairs}
            if rotated and len(amounts) > 1:
                run.fail("shape", "rotator beat at cycle %d moves by %s slices"
                         % (cycle, sorted(amounts)))
            for x, y in pairs:
                if (cycle, y) in routes:
                    run.fail("shape", "two passes send to lane %d at cycle %d" % (y, cycle))
                routes[(cycle, y)] = (p, x)

    # WRITES IN ISSUE ORDER, for the order check
    writes = defaultdict(list)
    for p, item in enumerate(passes):
        for cycle, lane, name, value in item["controls"]:
            if name == "wr":
                writes[(lane, value[0], value[1])].append((cycle + C7, p))

    # SELECTS
    maps = []
    for p, item in enumerate(passes):
        op = ops[p]
        select = item.get("select")
        prepared = {}
        if select and item["kind"] == "unzip":
            for q in range(op.nf):
                prepared[("pack", q)] = element_bytes(op.eew, select["pack"][q])
                for f in range(op.nf):
                    prepared[("write", q, f)] = rotated_writes(op.eew, select["write"][q][f])
        elif select:
            for u in range(op.nf):
                prepared[("unpack", u)] = element_bytes(op.eew, select["unpack"][u])
                for f in range(op.nf):
                    prepared[("write", f, u)] = rotated_writes(op.eew, select["write"][f][u])
        maps.append(prepared)

    collectors = [dict() for _ in range(LANES)]
    buffers = [[[bytearray(8 * SLICE_BYTES), [None] * (8 * SLICE_BYTES)] for _ in range(4)]
               for _ in range(LANES)]
    buffer_out = {}                     # (lane, cycle in which the register holds it) -> bytes
    produced = {}                       # (lane, word cycle) -> (bytes, byte enables)
    old_pipe = {}                       # (lane, merge cycle) -> bytes
    reads = [defaultdict(list) for _ in range(LANES)]
    arrivals = [[] for _ in range(LANES)]
    visible = defaultdict(list)
    entry_writes = defaultdict(list)     # collector entries, written at the end of C2
    buffer_ports = defaultdict(int)
    allowed = [set(range(op_groups(op)[1], op_groups(op)[1] + op.nf)) for op in ops]

    def buffer_read(lane, cycle, p, slot, index, w):
        if not 0 <= slot < 4 or not 0 <= index < 8:
            run.fail("buffer", "lane %d cycle %d reads sub-entry %d of slot %d"
                     % (lane, cycle, index, slot))
            return bytes(SLICE_BYTES)
        buffer_ports[(lane, cycle, "read")] += 1
        if buffer_ports[(lane, cycle, "read")] == 2:
            run.fail("buffer", "lane %d reads its buffer twice in cycle %d" % (lane, cycle))
        data, tags = buffers[lane][slot]
        window = (p, w)
        for byte in range(index * SLICE_BYTES, (index + 1) * SLICE_BYTES):
            tag = tags[byte]
            if tag == window:
                continue
            if tag is None or tag < window:
                run.fail("buffer", "lane %d cycle %d: window %d reads byte %d of slot %d sub-entry "
                         "%d, which it has not written" % (lane, cycle, w, byte % SLICE_BYTES,
                                                           slot, index))
            else:
                run.fail("buffer", "lane %d cycle %d: slot %d sub-entry %d byte %d was overwritten "
                         "by a later window before window %d read it"
                         % (lane, cycle, slot, index, byte % SLICE_BYTES, w))
            break
        return bytes(data[index * SLICE_BYTES:(index + 1) * SLICE_BYTES])

    def buffer_write(lane, cycle, p, slot, w, pairs, data):
        if not 0 <= slot < 4:
            run.fail("buffer", "lane %d cycle %d writes slot %d" % (lane, cycle, slot))
            return
        buffer_ports[(lane, cycle, "write")] += 1
        if buffer_ports[(lane, cycle, "write")] == 2:
            run.fail("buffer", "lane %d writes its buffer twice in cycle %d" % (lane, cycle))
        store, tags = buffers[lane][slot]
        for sub_entry, items in pairs:
            base = sub_entry * SLICE_BYTES
            for position, source in items:
                store[base + position] = data[source]
                tags[base + position] = (p, w)

    def collector_entry(lane, cycle, p, port, register, row, what):
        held = collectors[lane].get((port, row % entries))
        if held is None or held[:3] != (p, register, row):
            run.fail("collector", "lane %d cycle %d: port %s holds %s at the %s, which needs v%d "
                     "row %d" % (lane, cycle, port, "v%d row %d" % held[1:3] if held else "nothing",
                                 what, register, row))
            return None
        return held[3]

    def merge(lane, cycle, p, value, new, enables):
        op = ops[p]
        register, row, low, high, old, masked, kind = value
        if register not in allowed[p]:
            run.fail("registers", "lane %d cycle %d writes v%d, outside the destination group"
                     % (lane, cycle, register))
            return
        offset = register - op_groups(op)[1]
        if not slice_status(op, offset, row, lane)[2]:
            run.fail("registers", "lane %d cycle %d writes v%d row %d, which holds no body element"
                     % (lane, cycle, register, row))
        out = bytearray(new)
        if old:
            kept = old_pipe.get((lane, cycle))
            if kept is None or kept[0] != (p, register, row):
                run.fail("collector", "lane %d cycle %d: the merge of v%d row %d finds no old slice"
                         % (lane, cycle, register, row))
            else:
                width = op.width
                first = row * op.per_row + lane * op.per_slice
                for position in range(op.per_slice):
                    i = first + position
                    part = slice(position * width, (position + 1) * width)
                    active = (low <= i < high and all(enables[part])
                              and (not masked or mask[mask_index(i, width)]))
                    if not active:
                        out[part] = kept[1][part]
        visible[cycle + 1].append((register, row, lane, bytes(out)))
        arrivals[lane].append((cycle + 2, row & 1, register, row))

    cycles = sorted({cycle for lane, cycle in words})
    if not cycles:
        run.fail("shape", "no control words")
        return registers
    for t in range(cycles[0], cycles[-1] + C8 + 2):
        for register, row, lane, data in visible.pop(t, ()):
            start = row * ROW_BYTES + lane * SLICE_BYTES
            registers[register][start:start + SLICE_BYTES] = data
        buffer_writes = []
        for lane in range(LANES):
            # C1: bank read
            word = words.get((lane, t))
            if word and "rd" in word:
                p, (register, row, port) = word["rd"]
                reads[lane][t].append(row & 1)
                for at, writer in writes.get((lane, register, row), ()):
                    if writer == p and at <= t:
                        run.fail("order", "lane %d cycle %d reads v%d row %d after its own "
                                 "operation wrote it" % (lane, t, register, row))
                    elif writer < p and at > t:
                        run.fail("order", "lane %d cycle %d reads v%d row %d before the C7 of an "
                                 "earlier write (cycle %d)" % (lane, t, register, row, at))
                    elif writer > p and at <= t:
                        run.fail("order", "lane %d cycle %d reads v%d row %d after a later "
                                 "operation wrote it" % (lane, t, register, row))
                start = row * ROW_BYTES + lane * SLICE_BYTES
                data = bytes(registers[register][start:start + SLICE_BYTES])
                entry_writes[t + C2].append((lane, (port, row % entries), (p, register, row, data)))

            # C2: ZIP buffer read
            word = words.get((lane, t - C2))
            if word and "bk_rd" in word and passes[word["bk_rd"][0]]["kind"] == "zip":
                p, (slot, index, w) = word["bk_rd"]
                buffer_out[(lane, t + 1)] = (p, buffer_read(lane, t, p, slot, index, w))

            # C3: fire, ZIP buffer write, old take
            word = words.get((lane, t - C3))
            if word:
                if "fire" in word:
                    p, (mode, port, register, row, descriptor) = word["fire"]
                    op = ops[p]
                    if mode in ("pass", "pack"):
                        data = collector_entry(lane, t, p, port, register, row, "fire")
                        if data is not None:
                            if mode == "pack":
                                data = bytes(data[byte] for byte in maps[p][("pack", descriptor)])
                            produced[(lane, t - C3)] = (p, data, [1] * SLICE_BYTES)
                    else:
                        held = buffer_out.get((lane, t))
                        if held is None or held[0] != p:
                            run.fail("buffer", "lane %d cycle %d unpacks with no buffer read"
                                     % (lane, t))
                        else:
                            data = bytes(held[1][byte] for byte in maps[p][("unpack", descriptor)])
                            enables = [1] * SLICE_BYTES
                            if passes[p]["bk_mask"]:
                                count, width = op.per_slice, op.width
                                for e in range(count):
                                    segment = (descriptor * count + e) // op.nf
                                    bit = mask[row * ROW_BYTES + lane * SLICE_BYTES + segment]
                                    for part in range(e * width, (e + 1) * width):
                                        enables[part] = bit
                            produced[(lane, t - C3)] = (p, data, enables)
                if "bk_wr" in word and passes[word["bk_wr"][0]]["kind"] == "zip":
                    p, (slot, f, w, register, row) = word["bk_wr"]
                    data = collector_entry(lane, t, p, "A", register, row, "buffer write")
                    if data is not None:
                        pairs = [(u, maps[p][("write", f, u)]) for u in range(ops[p].nf)]
                        buffer_writes.append((lane, (t, p, slot, w, pairs), data))
                if "old_take" in word:
                    p, (register, row) = word["old_take"]
                    data = collector_entry(lane, t, p, "C", register, row, "old take")
                    if data is not None:
                        old_pipe[(lane, t + 3)] = ((p, register, row), data)

            # C5: UNZIP buffer read for a commit
            word = words.get((lane, t - C5))
            if word and "bk_rd" in word and passes[word["bk_rd"][0]]["kind"] == "unzip":
                p, (slot, index, w) = word["bk_rd"]
                buffer_out[(lane, t + 1)] = (p, buffer_read(lane, t, p, slot, index, w))

            # C6: UNZIP buffer write from shf_in, merge
            word = words.get((lane, t - C6))
            if word:
                if "bk_wr" in word and passes[word["bk_wr"][0]]["kind"] == "unzip":
                    p, (slot, q, w) = word["bk_wr"]
                    arrived = routes.get((t - C6, lane))
                    moved = produced.get((arrived[1], t - C6)) if arrived else None
                    if moved is None or moved[0] != p:
                        run.fail("shape", "lane %d cycle %d writes its buffer from shf_in, which no "
                                 "lane sent" % (lane, t))
                    else:
                        pairs = [(f, maps[p][("write", q, f)]) for f in range(ops[p].nf)]
                        buffer_writes.append((lane, (t, p, slot, w, pairs), moved[1]))
                if "wr" in word:
                    p, value = word["wr"]
                    source = value[6]
                    if source == "buffer":
                        held = buffer_out.get((lane, t))
                        new = (held[1], [1] * SLICE_BYTES) if held and held[0] == p else None
                    else:
                        beat = t - C6 - (source == "lag")
                        arrived = routes.get((beat, lane))
                        moved = produced.get((arrived[1], beat)) if arrived else None
                        new = moved[1:] if moved and moved[0] == p else None
                    if new is None:
                        run.fail("shape", "lane %d cycle %d merges from %s, which holds nothing of "
                                 "its pass" % (lane, t, source))
                    else:
                        merge(lane, t, p, value, new[0], new[1])

        for lane, key, data in entry_writes.pop(t, ()):
            collectors[lane][key] = data
        for lane, (cycle, p, slot, w, pairs), data in buffer_writes:
            buffer_write(lane, cycle, p, slot, w, pairs, data)

    # BANK RULE
    for lane in range(LANES):
        for cycle, pairs in reads[lane].items():
            if len(pairs) > 1:
                run.fail("bank", "lane %d reads %d slices in cycle %d" % (lane, len(pairs), cycle))
            for pair in pairs:
                if pair != cycle % 2:
                    run.fail("bank", "lane %d reads pair %d in a cycle of parity %d (cycle %d)"
                             % (lane, pair, cycle % 2, cycle))
        seen = set()
        for cycle, pair, register, row in sorted(arrivals[lane]):
            if cycle in seen:
                run.fail("bank", "lane %d: two writes reach the bank write register in cycle %d"
                         % (lane, cycle))
            seen.add(cycle)
            if pair in reads[lane].get(cycle, ()):
                run.fail("bank", "lane %d cycle %d: the write of v%d row %d is held, its pair is "
                         "read" % (lane, cycle, register, row))
    return registers


def reference_after(ops, state):
    """Registers after the operations in order, and the bytes that may differ."""
    current = state.copy()
    agnostic = defaultdict(set)
    for op in ops:
        if op.opcode == MOVE:
            # a move copies the agnostic bytes of its source along with the rest
            agnostic[op.vd] |= {byte for byte in agnostic.get(op.vs1, ())
                                if byte < op.vl * op.width}
        registers, skip = reference(op, current)
        current = current.copy()
        current.registers = [bytearray(register) for register in registers]
        for register, items in skip.items():
            agnostic[register] |= items
    return current.registers, agnostic


def compare(passes, seed, run):
    state = random_state(seed)
    got = simulate(passes, state, run)
    wanted, agnostic = reference_after([op_of(item) for item in passes], state)
    differences = 0
    for register in range(len(wanted)):
        skip = agnostic.get(register, ())
        if got[register] == wanted[register]:
            continue
        for byte in range(REGISTER_BYTES):
            if got[register][byte] != wanted[register][byte] and byte not in skip:
                differences += 1
                if differences <= 3:
                    run.fail("data", "seed %d: v%d byte %d (row %d lane %d) is %02x, the model "
                             "gives %02x" % (seed, register, byte, byte // ROW_BYTES,
                                             (byte % ROW_BYTES) // SLICE_BYTES, got[register][byte],
                                             wanted[register][byte]))
    if differences > 3:
        run.fail("data", "seed %d: %d more bytes differ" % (seed, differences - 3))


def rate_failures(item):
    """At full vl with no old value, four slices in every move beat and in
    every commit cycle from the first commit to the last."""
    op = op_of(item)
    if item["kind"] == "move" or op.vl != op.elements or any(alone for T, alone in item["windows"]):
        return []
    failures = []
    beats = sorted(send[0] for send in item["sends"])
    for cycle, rotated, pairs in item["sends"]:
        if len(pairs) < LANES:
            failures.append("rate: beat at cycle %d moves %d slices" % (cycle, len(pairs)))
    if beats[-1] - beats[0] + 1 != len(beats):
        failures.append("rate: %d beats over %d cycles" % (len(beats), beats[-1] - beats[0] + 1))
    shift = item["table"]["shift"]
    per_cycle = defaultdict(int)
    for cycle, lane, name, value in item["controls"]:
        if name == "wr":
            per_cycle[cycle - (shift[lane] if item["kind"] == "zip" else 0)] += 1
    for cycle in range(min(per_cycle), max(per_cycle) + 1):
        if per_cycle[cycle] < LANES:
            failures.append("rate: commit cycle %d commits %d slices" % (cycle, per_cycle[cycle]))
    return failures


def check_passes(passes, seeds=SEEDS):
    """Every finding of the passes run back to back."""
    run = Run()
    for item in passes:
        if item.get("table"):
            for text in check_table(item["table"]):
                run.fail("table", text)
        if item.get("select"):
            op = op_of(item)
            for text in select_failures(item["kind"], op.eew, op.nf, item["select"])[:3]:
                run.fail("select", text)
        for text in rate_failures(item):
            run.fail(*text.split(": ", 1))
    for seed in seeds:
        compare(passes, seed, run)
    return run


# CASES

OPCODES = {"UNZIP": UNZIP, "ZIP": ZIP, "LOAD": LOAD, "STORE": STORE}
PROCESSES = 4


def group_fields(opcode):
    if opcode in (ZIP, UNZIP):
        return dict(vs1=0, vd=8, vt=16)
    if opcode == LOAD:
        return dict(vd=0, vt=16)
    return dict(vs1=0, vt=16)


def case_ops():
    """Every operation, nf, eew, vl = 1, a partial vl and E, vm, ta and ma;
    vstart > 0 and a masked STORE are illegal."""
    for name, opcode in OPCODES.items():
        for nf in NF_RANGE:
            for eew in range(4):
                elements = REGISTER_BYTES >> eew
                for vl in (1, elements // 3 + 1, elements):
                    for vm, ta, ma in itertools.product((1, 0), repeat=3):
                        if opcode == STORE and vm == 0:
                            continue
                        yield Op(opcode=opcode, eew=eew, nf=nf, vl=vl, vm=vm, ta=ta, ma=ma,
                                 **group_fields(opcode))


def pass_figures(item):
    cycles = item["last_commit"] - item["first_read"] + 1
    return dict(cycles=cycles, length=item["last_action"] - item["first_read"] + 1,
                beats=item["beats"], busy=item["busy"], commits=item["commits"],
                windows=len(item["windows"]), alone=sum(alone for T, alone in item["windows"]),
                rate=128 * item["commits"] / cycles, figure=128 * item["commits"] / item["busy"])


def case_worker(fields):
    op = Op(**fields)
    item = plan_op(op)
    run = check_passes([item])
    return fields, run.failures[:4], pass_figures(item)


# NEIGHBOURS

FLAVORS = (("full vl", dict(vl=256), True), ("vl = 1", dict(vl=1), False),
           ("masked, ma = 0", dict(vl=86, vm=0, ma=0), True))


def neighbour_kinds():
    """Class 1 passes of 16 rows and of 1 row, and every block pass at full
    vl, at vl = 1 (one window, so the last one uses slots 0 and 1) and
    masked with ma = 0 at a partial vl (windows alone, old reads). A pass
    at vl = 1 is joined only as the first of a pair, since a pass starts
    alike at every vl."""
    kinds = [dict(name="class 1, 16 rows", family="class 1, 16 rows", nf=1, flavor="",
                  op=Op(opcode=MOVE, eew=2, vl=256), second=True),
             dict(name="class 1, 1 row", family="class 1, 1 row", nf=1, flavor="",
                  op=Op(opcode=MOVE, eew=2, vl=16), second=True)]
    for family, opcode in (("UNZIP", UNZIP), ("ZIP", ZIP)):
        for nf in NF_RANGE:
            for flavor, fields, second in FLAVORS:
                kinds.append(dict(name="%s nf = %d, %s" % (family, nf, flavor), family=family,
                                  nf=nf, flavor=flavor, second=second,
                                  op=Op(opcode=opcode, eew=2, nf=nf, **fields)))
    return kinds


KINDS = neighbour_kinds()


def neighbour_pairs():
    return [(a, b) for a in range(len(KINDS)) for b in range(len(KINDS))
            if KINDS[b]["second"] and (KINDS[a]["nf"] > 1 or KINDS[b]["nf"] > 1)]


def at_base(op, base):
    return Op(**dict(op.__dict__, vs1=base, vd=base + 8))


def pair_worker(indices):
    """Pass b behind pass a after every gap, on registers of their own."""
    first, second = indices
    results = []
    for gap in GAPS:
        a = plan_op(at_base(KINDS[first]["op"], 0))
        b = plan_op(at_base(KINDS[second]["op"], 16), next_earliest(a) + gap)
        run = check_passes([a, b], seeds=(1,))
        results.append((gap, b["first_read"] - a["last_action"], run.failures[:3]))
    return first, second, results


def scoreboard_start(producer, register):
    """First read of a class 1 pass over register from row 0: each row read
    no earlier than the C7 of its last write."""
    start = next_earliest(producer)
    for cycle, lane, name, value in producer["controls"]:
        if name == "wr" and value[0] == register:
            start = max(start, cycle + C7 - value[1])
    return start


def dependent_worker(index):
    """A class 1 pass right behind a block pass, reading each of its destination registers."""
    op = KINDS[index]["op"]
    results = []
    for offset in range(op.nf):
        producer = plan_op(at_base(op, 0))
        reader = Op(opcode=MOVE, eew=2, vl=256, vs1=8 + offset, vd=24)
        consumer = plan_op(reader, scoreboard_start(producer, 8 + offset))
        run = check_passes([producer, consumer], seeds=(1,))
        results.append((offset, consumer["first_read"] - producer["last_action"], run.failures[:3]))
    return index, results


def slack_worker(indices):
    """The shortest wait below the rule's down to which every placement passes."""
    first, second = indices
    a = plan_op(at_base(KINDS[first]["op"], 0))
    best = None
    for earlier in range(1, 7):
        b = plan_op(at_base(KINDS[second]["op"], 16), next_earliest(a) - earlier)
        if check_passes([a, b], seeds=(1,)).failures:
            break
        best = b["first_read"] - a["last_action"]
    return first, second, best


def pool_map(function, items, processes):
    if processes <= 1:
        return [function(item) for item in items]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(function, items, chunksize=1)


# THE CHECK

def check_all(processes=PROCESSES, log=print, counts=None):
    """Tables, select, every case, neighbours and dependents; returns the failures."""
    failures = []
    counts = {} if counts is None else counts
    began = time.time()

    table_failures = []
    for direction in DIRECTIONS:
        for nf in NF_RANGE:
            entry = table(direction, nf)
            table_failures += ["%s nf = %d: %s" % (direction.upper(), nf, text)
                               for text in check_table(entry)]
            if entry["rotated"] != (nf in (4, 5, 8)):
                table_failures.append("%s nf = %d: rotator %s, the specification says otherwise"
                                      % (direction.upper(), nf, entry["rotated"]))
            if entry["shift"] != ((0, 1, 0, 1) if nf in (2, 4, 6) else (0, 0, 0, 0)):
                table_failures.append("%s nf = %d: shifted lanes %s, the specification says "
                                      "otherwise" % (direction.upper(), nf, entry["shift"]))
            text = verilog_table()
            if "module vpu_block_table" not in text:
                table_failures.append("the Verilog table is not written")
    log("tables     %s  %d beat tables%s"
        % ("FAIL" if table_failures else "PASS", 2 * len(NF_RANGE),
           "".join("\n    " + text for text in table_failures[:8])))
    failures += table_failures

    select_problems, proved = prove_select()
    log("select     %s  %d selects (UNZIP and ZIP, eew 8 to 64, nf 2 to 8) against the reference"
        "%s" % ("FAIL" if select_problems else "PASS", proved,
                "".join("\n    " + text for text in select_problems[:8])))
    failures += select_problems
    counts.update(tables=2 * len(NF_RANGE), selects=proved)

    ops = [op.__dict__ for op in case_ops()]
    results = pool_map(case_worker, ops, processes)
    case_failures = [(fields, texts) for fields, texts, figures in results if texts]
    log("cases      %s  %d of %d cases fail, %d seeds each (%.0f s)"
        % ("FAIL" if case_failures else "PASS", len(case_failures), len(results), len(SEEDS),
           time.time() - began))
    for fields, texts in case_failures[:8]:
        log("    %s: %s" % (Op(**fields).describe(), texts[0]))
    failures += ["%s: %s" % (Op(**fields).describe(), texts[0]) for fields, texts in case_failures]
    counts["cases"] = len(results)

    pairs = neighbour_pairs()
    pair_results = pool_map(pair_worker, pairs, processes)
    pair_failures = [(a, b, gap, texts) for a, b, results in pair_results
                     for gap, wait, texts in results if texts]
    log("neighbours %s  %d of %d joins fail (%d pairs, gaps 0 to %d) (%.0f s)"
        % ("FAIL" if pair_failures else "PASS", len(pair_failures), len(pairs) * len(GAPS),
           len(pairs), GAPS[-1], time.time() - began))
    texts = ["%s then %s, gap %d: %s" % (KINDS[a]["name"], KINDS[b]["name"], gap, found[0])
             for a, b, gap, found in pair_failures]
    for text in texts[:8]:
        log("    " + text)
    failures += texts
    counts["joins"] = len(pairs) * len(GAPS)

    producers = [index for index, kind in enumerate(KINDS) if kind["nf"] > 1]
    dependent_results = pool_map(dependent_worker, producers, processes)
    texts = ["class 1 reading destination %d of %s: %s" % (offset, KINDS[index]["name"], found[0])
             for index, results in dependent_results for offset, wait, found in results if found]
    runs = sum(len(results) for index, results in dependent_results)
    log("dependents %s  %d of %d class 1 passes behind a block pass fail (%.0f s)"
        % ("FAIL" if texts else "PASS", len(texts), runs, time.time() - began))
    for text in texts[:8]:
        log("    " + text)
    failures += texts
    counts["dependents"] = runs
    log("%s: %d failures (%.0f s)" % ("FAIL" if failures else "PASS", len(failures),
                                      time.time() - began))
    return failures


# TABLES FOR THE SPECIFICATION

def rst_table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(items):
        return "  ".join(str(item).ljust(width) for item, width in zip(items, widths)).rstrip()
    lines = [rule, line(header), rule] + [line(row) for row in rows]
    return "\n".join(lines + [rule])


def timing_rows():
    """Cycles from first read to last commit at vl = 1, E/3 + 1 and E (a
    range where eew or ta changes them), at full vl with every window alone,
    and the rate and shifter figures."""
    rows = []
    for name, opcode in (("UNZIP", UNZIP), ("ZIP", ZIP)):
        for nf in NF_RANGE:
            columns = []
            for part, fields in ((0, dict(vm=1)), (3, dict(vm=1)), (1, dict(vm=1)),
                                 (1, dict(vm=0, ma=0))):
                found = set()
                for eew in range(4):
                    elements = REGISTER_BYTES >> eew
                    vl = 1 if part == 0 else elements // part + (part > 1)
                    for ta in (0, 1):
                        op = Op(opcode=opcode, eew=eew, nf=nf, vl=vl, ta=ta,
                                **dict(group_fields(opcode), **fields))
                        found.add(pass_figures(plan_op(op))["cycles"])
                columns.append("%d" % min(found) if len(found) == 1
                               else "%d to %d" % (min(found), max(found)))
            full = pass_figures(plan_op(Op(opcode=opcode, eew=2, nf=nf, vl=256,
                                           **group_fields(opcode))))
            alone = pass_figures(plan_op(Op(opcode=opcode, eew=2, nf=nf, vl=256, vm=0, ma=0,
                                            **group_fields(opcode))))
            entry = table(op_direction(op), nf)
            lanes = ", ".join(str(x) for x in range(LANES) if entry["shift"][x]) or "--"
            rows.append([name, nf, lanes] + columns
                        + ["%.0f" % full["rate"], "%.0f" % alone["figure"]])
    return rows


def wait_matrix(processes):
    results = pool_map(pair_worker, neighbour_pairs(), processes)
    return {(a, b): found[0][1] for a, b, found in results}


def group_label(members, role):
    """Kinds named by family and nf, with the flavors only when not all of them are in."""
    flavors = [flavor for flavor, fields, second in FLAVORS if second or role == "first"]
    parts = []
    for family in dict.fromkeys(KINDS[index]["family"] for index in members):
        items = [KINDS[index] for index in members if KINDS[index]["family"] == family]
        if items[0]["nf"] == 1:
            parts.append(family)
            continue
        nfs = sorted({item["nf"] for item in items})
        text = "%s nf %s" % (family, ", ".join(str(nf) for nf in nfs))
        if len(items) != len(nfs) * len(flavors):
            text += " (%s)" % ", ".join(sorted({item["flavor"] for item in items}))
        parts.append(text)
    return "; ".join(parts)


def grouped(keys, vector):
    groups = {}
    for key in keys:
        groups.setdefault(tuple(vector(key)), []).append(key)
    return list(groups.values())


def run_timing(processes):
    print(rst_table(["op", "nf", "shifted", "vl = 1", "vl = E/3 + 1", "vl = E", "alone", "rate",
                     "figure"], timing_rows()))
    print()
    waits = wait_matrix(processes)
    firsts = sorted({a for a, b in waits})
    seconds = sorted({b for a, b in waits})
    columns = grouped(seconds, lambda b: [waits.get((a, b)) for a in firsts])
    rows = grouped(firsts, lambda a: [waits.get((a, column[0])) for column in columns])
    print(rst_table(["first pass"] + [group_label(column, "second") for column in columns],
                    [[group_label(row, "first")] + [waits.get((row[0], column[0]), "--")
                                                    for column in columns] for row in rows]))
    print()
    producers = [index for index, kind in enumerate(KINDS) if kind["nf"] > 1]
    dependents = pool_map(dependent_worker, producers, processes)
    found = {wait for index, results in dependents for offset, wait, texts in results}
    print("dependent class 1 passes wait %s cycles after the last action" % sorted(found))
    print()
    for direction in DIRECTIONS:
        rows = []
        for nf in NF_RANGE:
            for k, beat in enumerate(table(direction, nf)["beats"]):
                rows.append([nf if k == 0 else "", k] + ["%d.%d" % item for item in beat])
        print(rst_table(["nf", "k", "lane 0", "lane 1", "lane 2", "lane 3"], rows))
        print()
    return 0


def run_rates():
    """Rate and shifter figure of every operation at full vl, the same at every eew."""
    print("%-6s %2s %-8s %7s %6s %6s %7s %6s %6s" % ("op", "nf", "shifted", "windows", "beats",
                                                   "cycles", "commits", "rate", "figure"))
    failures = 0
    for name, opcode in OPCODES.items():
        for nf in NF_RANGE:
            rows = set()
            for eew in range(4):
                op = Op(opcode=opcode, eew=eew, nf=nf, vl=REGISTER_BYTES >> eew,
                        **group_fields(opcode))
                item = plan_op(op)
                figures = pass_figures(item)
                shifted = ",".join(str(x) for x in range(LANES) if item["table"]["shift"][x]) or "-"
                rows.add("%-6s %2d %-8s %7d %6d %6d %7d %6.0f %6.0f"
                         % (name, nf, shifted, figures["windows"], figures["beats"],
                            figures["cycles"], figures["commits"], figures["rate"],
                            figures["figure"]))
            for row in sorted(rows):
                print(row)
            failures += len(rows) != 1
    return 1 if failures else 0


# BAD PLANS

def controls_of(item, *names):
    return [control for control in item["controls"] if control[2] in names]


def bad_plans():
    made = {}

    entry = table("unzip", 3)
    broken = dict(entry, beats=[list(beat) for beat in entry["beats"]])
    broken["beats"][0][1] = broken["beats"][2][0]
    op = Op(opcode=UNZIP, eew=1, nf=3, vl=512, vs1=0, vd=8)
    made["table_beat_sends_one_lane_twice"] = ("table", [plan_block(op, 0, entry=broken)])

    entry = table("unzip", 4)
    broken = dict(entry, beats=[list(beat) for beat in entry["beats"]])
    broken["beats"][0][0], broken["beats"][0][2] = broken["beats"][4][0], broken["beats"][4][2]
    broken["beats"][4][0], broken["beats"][4][2] = entry["beats"][0][0], entry["beats"][0][2]
    op = Op(opcode=UNZIP, eew=2, nf=4, vl=256, vs1=0, vd=8)
    made["rotator_beat_with_two_amounts"] = ("table", [plan_block(op, 0, entry=broken)])

    op = Op(opcode=UNZIP, eew=2, nf=4, vl=256, vs1=0, vd=8)
    item = plan_block(op, 0)
    first_commit = item["windows"][0][0] + 2 * op.nf + 1
    for control in controls_of(item, "bk_rd", "wr"):
        if first_commit <= control[0] < first_commit + 2 * op.nf:
            control[0] -= 2
    made["commit_before_its_entries_arrive"] = ("buffer", [item])

    op = Op(opcode=UNZIP, eew=0, nf=8, vl=1024, vs1=0, vd=8)
    item = plan_block(op, 0)
    for control in controls_of(item, "bk_wr", "bk_rd"):
        if control[3][2] == 1:
            control[3][0] -= 2
    made["slot_overwritten_early"] = ("buffer", [item])

    op = Op(opcode=UNZIP, eew=2, nf=5, vl=86, ta=0, vs1=0, vd=8)
    item = plan_block(op, 0)
    item["controls"] = [control for control in item["controls"]
                        if not (control[2] == "rd" and control[3][2] == "C")]
    made["tail_commit_without_the_old_slice"] = ("collector", [item])

    op = Op(opcode=ZIP, eew=2, nf=5, vl=86, ta=0, vs1=0, vd=8)
    item = plan_block(op, 0)
    item["controls"] = [control for control in item["controls"] if control[2] != "old_take"
                        and not (control[2] == "rd" and control[3][2] == "C")]
    for control in controls_of(item, "wr"):
        control[3][4] = 0
    made["tail_commit_drops_the_old_value"] = ("data", [item])

    op = Op(opcode=ZIP, eew=0, nf=2, vl=1024, vs1=0, vd=8)
    item = plan_block(op, 0)
    for control in controls_of(item, "wr"):
        if control[3][6] == "lag":
            control[0] -= 1
            control[3][6] = "shf_in"
    made["zip_write_on_the_wrong_parity"] = ("bank", [item])

    op = Op(opcode=ZIP, eew=1, nf=7, vl=512, vs1=0, vd=8)
    item = plan_block(op, 0)
    later = item["windows"][4][0]
    for control in item["controls"]:
        if control[0] >= later - 2 * op.nf - 1:
            control[0] += 2
    for send in item["sends"]:
        if send[0] >= later:
            send[0] += 2
    made["full_pass_with_an_idle_beat"] = ("rate", [finish_pass(item)])

    op = Op(opcode=UNZIP, eew=1, nf=3, vl=512, vs1=0, vd=8)
    item = plan_block(op, 0)
    item["select"]["write"][1][2][0] = (item["select"]["write"][1][2][0] + 1) % op.per_slice
    made["select_with_a_wrong_rotation"] = ("select", [item])

    op = Op(opcode=UNZIP, eew=2, nf=2, vl=256, vs1=0, vd=8)
    item = plan_block(op, 0)
    for control in controls_of(item, "rd"):
        if control[1] in (1, 3) and control[3][2] == "A":
            control[3][2] = "B"
            break
    made["lead_read_into_the_wrong_port"] = ("collector", [item])

    # The only read slot that a masked UNZIP leaves free is the cycle before its commits.
    op = Op(opcode=UNZIP, eew=2, nf=2, vl=256, vm=0, ma=0, vs1=0, vd=8)
    producer = plan_block(op, 0)
    reader = Op(opcode=MOVE, eew=2, vl=16, vs1=8, vd=24)
    consumer = plan_move(reader, producer["windows"][0][0] + 2 * op.nf)
    made["dependent_read_before_c7"] = ("order", [producer, consumer])
    return made


def write_bad(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for path in directory.glob("*.json"):
        path.unlink()
    for name, (check, passes) in bad_plans().items():
        data = {"generator": "python3 model/blockplan.py --write-bad " + str(directory),
                "check": check, "passes": passes}
        (directory / (name + ".json")).write_text(json.dumps(data) + "\n")
        print("wrote %s" % (directory / (name + ".json")))
    return 0


def run_bad(directory):
    paths = sorted(Path(directory).glob("*.json"))
    if not paths:
        print("no bad plans in %s" % directory)
        return 1
    missed = 0
    for path in paths:
        case = json.loads(path.read_text())
        try:
            run = check_passes(case["passes"], seeds=(1,))
        except Exception as error:
            print("%-40s ERROR %s: %s" % (path.name, type(error).__name__, error))
            missed += 1
            continue
        found = [text for text in run.failures if text.startswith(case["check"] + ":")]
        if found:
            print("%-40s rejected: %s" % (path.name, found[0]))
        else:
            found = (" (found %s)" % run.failures[0]) if run.failures else ""
            print("%-40s NOT REJECTED by %s%s" % (path.name, case["check"], found))
            missed += 1
    print("%d of %d bad plans rejected" % (len(paths) - missed, len(paths)))
    return 1 if missed else 0


def run_slack(processes):
    """For every pair, the shortest wait from the last action of the first
    pass to the first read of the second down to which every placement
    passes, against the rule's."""
    pairs = [(a, b) for a, b in neighbour_pairs() if KINDS[a]["nf"] > 1]
    rule = wait_matrix(processes)
    shorter = defaultdict(list)
    for a, b, best in pool_map(slack_worker, pairs, processes):
        if best is not None:
            shorter[(best, rule[(a, b)])].append((a, b))
    for (best, wait), found in sorted(shorter.items()):
        print("%4d pairs pass at a wait of %d where the rule gives %d, as %s then %s"
              % (len(found), best, wait, KINDS[found[0][0]]["name"], KINDS[found[0][1]]["name"]))
    return 0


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
    parser.add_argument("--check", action="store_true", help="tables, select, cases, neighbours")
    parser.add_argument("--table", action="store_true", help="rate and shifter figure at full vl")
    parser.add_argument("--timing", action="store_true", help="cycle, wait and beat tables in RST")
    parser.add_argument("--slack", action="store_true", help="waits below the rule that pass")
    parser.add_argument("--tables", action="store_true", help="print the beat tables")
    parser.add_argument("--verilog", metavar="FILE", help="write vpu_block_table")
    parser.add_argument("--bad", metavar="DIRECTORY", help="expect every plan in it to be rejected")
    parser.add_argument("--write-bad", metavar="DIRECTORY", help="write the bad plans into it")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    arguments = parser.parse_args()
    if arguments.verilog:
        Path(arguments.verilog).write_text(verilog_table())
        return 0
    if arguments.write_bad:
        return write_bad(arguments.write_bad)
    if arguments.bad:
        return run_bad(arguments.bad)
    if arguments.tables:
        return run_tables()
    if arguments.table:
        return run_rates()
    if arguments.timing:
        return run_timing(arguments.processes)
    if arguments.slack:
        return run_slack(arguments.processes)
    if arguments.check:
        return 1 if check_all(arguments.processes) else 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
