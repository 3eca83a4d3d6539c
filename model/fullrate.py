#!/usr/bin/env python3
"""Full-rate transpose plans for ZIP, UNZIP, LOAD and STORE and their byte-exact check."""
import argparse
import json
import random
import sys
import time
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from lanesim import bank_lane
from vpu_model import (LANES, LOAD, REGISTER_BYTES, ROW_BYTES, ROWS, SLICE_BYTES, STORE,
                       UNZIP, ZIP, Op, Vpu, needs_old)

BYPASS_DELAY = 6                        # a read from C7 of the producing beat sees the row
ARRIVAL_DELAY = 7                       # beat to bank write register
LARGEST_GAP = 11
OPERATIONS = ("UNZIP", "ZIP", "LOAD", "STORE")
OPCODES = {"UNZIP": UNZIP, "ZIP": ZIP, "LOAD": LOAD, "STORE": STORE}


class PlanError(Exception):
    pass


class NotPlanned(Exception):
    pass


# PLAN FORM

@dataclass
class LaneBeat:
    read: tuple = None                  # (register, row)
    early: bool = False                 # read one cycle before the beat, fired from the other port
    shuffle: tuple = None               # output byte d takes input byte shuffle[d]
    write: tuple = None                 # (register, row)


@dataclass
class Beat:
    rotate: int
    lanes: list


@dataclass
class PlanPass:
    label: str
    beats: list                         # a Beat, or None for an idle cycle
    final: bool = False


@dataclass
class Plan:
    op: Op
    passes: list
    scratch: tuple = ()                 # registers written besides the destination
    construction: str = ""


# LABELS

class Contents:
    """Which source byte every slice holds while a plan is built."""

    def __init__(self):
        self.slices = {}

    def get(self, lane, register, row):
        return self.slices.get((lane, register, row))

    def set(self, lane, register, row, labels):
        self.slices[(lane, register, row)] = tuple(labels)


def make_beat(contents, rotate, reads, writes, outputs, early=(False,) * LANES, exact=True,
              updates=None):
    """A beat whose destination lane j commits outputs[j], with the shuffles
    derived from what each source lane reads. Unless exact, outputs[j] only
    names the bytes and the beat puts them where the rotate amount takes
    them. Raises PlanError when the rotate amount cannot bring a wanted
    byte to its lane."""
    held = [contents.get(lane, *reads[lane]) if reads[lane] else None for lane in range(LANES)]
    if not exact:
        outputs = [arrange(held, rotate, j, outputs[j]) if outputs[j] is not None else None
                   for j in range(LANES)]
    shuffles = [[None] * SLICE_BYTES for _ in range(LANES)]
    for j in range(LANES):
        if outputs[j] is None:
            continue
        for d in range(SLICE_BYTES):
            source = (16 * j + d - rotate) % ROW_BYTES
            lane, position = divmod(source, SLICE_BYTES)
            if held[lane] is None:
                raise PlanError("lane %d reads nothing but must feed lane %d" % (lane, j))
            try:
                index = held[lane].index(outputs[j][d])
            except ValueError:
                raise PlanError("lane %d does not hold %r for lane %d byte %d (rotate %d)"
                                % (lane, outputs[j][d], j, d, rotate)) from None
            shuffles[lane][position] = index
    lanes = []
    for lane in range(LANES):
        shuffle = shuffles[lane]
        if any(item is None for item in shuffle):
            used = {item for item in shuffle if item is not None}
            spare = iter(index for index in range(SLICE_BYTES) if index not in used)
            shuffle = [item if item is not None else next(spare) for item in shuffle]
        lanes.append(LaneBeat(reads[lane], early[lane], tuple(shuffle) if held[lane] else None,
                              writes[lane]))
    for j in range(LANES):
        if writes[j] is not None and outputs[j] is not None:
            if updates is None:
                contents.set(j, *writes[j], outputs[j])
            else:
                updates.append((j, writes[j], outputs[j]))
    return Beat(rotate, lanes)


def arrange(held, rotate, j, wanted):
    """Order the wanted bytes of destination lane j as the rotate amount
    delivers them, each source lane's share in the order it holds them."""
    wanted = set(wanted)
    result = []
    previous = None
    for d in range(SLICE_BYTES):
        lane = ((16 * j + d - rotate) % ROW_BYTES) // SLICE_BYTES
        if lane != previous:
            share = [label for label in (held[lane] or ()) if label in wanted]
            taken = 0
        previous = lane
        if taken >= len(share):
            raise PlanError("lane %d holds too few bytes for lane %d (rotate %d)"
                            % (lane, j, rotate))
        result.append(share[taken])
        taken += 1
    if set(result) != wanted:
        raise PlanError("lane %d cannot be given its bytes with rotate %d" % (j, rotate))
    return tuple(result)


# PLACEMENT

@dataclass
class Placed:
    index: int                          # pass number
    label: str
    final: bool
    start: int
    beats: list                         # (cycle, beat)


def place(plan, first_cycle=0):
    """Passes back to back. A pass starts at the first cycle of the parity of
    its first beat's writes in which every read sees the rows it needs."""
    placed = []
    free = first_cycle
    visible = {}                        # (lane, register, row) -> cycle the write is bypassed
    for index, plan_pass in enumerate(plan.passes):
        beats = plan_pass.beats
        while beats and beats[-1] is None:
            beats = beats[:-1]
        first = next((beat for beat in beats if beat is not None), None)
        if first is None:
            continue
        parity = beat_parity(first)
        start = free + 1 if beats.index(first) == 0 and beat_early(first) else free
        while True:
            if parity is not None and (start + beats.index(first)) % 2 != parity:
                start += 1
                continue
            late = False
            for offset, beat in enumerate(beats):
                if beat is None:
                    continue
                for lane, step in enumerate(beat.lanes):
                    if step.read:
                        cycle = start + offset - step.early
                        if cycle < visible.get((lane,) + step.read, cycle):
                            late = True
            if not late:
                break
            start += 1
        cycles = []
        for offset, beat in enumerate(beats):
            if beat is None:
                continue
            cycles.append((start + offset, beat))
            for lane, step in enumerate(beat.lanes):
                if step.write:
                    visible[(lane,) + step.write] = start + offset + BYPASS_DELAY
        placed.append(Placed(index, plan_pass.label, plan_pass.final, start, cycles))
        free = cycles[-1][0] + 1
    return placed


def beat_parity(beat):
    for step in beat.lanes:
        if step.write:
            return step.write[1] % 2
    for step in beat.lanes:
        if step.read:
            return (step.read[1] + step.early) % 2
    return None


def beat_early(beat):
    return max(step.early for step in beat.lanes)


# CHECKS

@dataclass
class Outcome:
    failures: list = field(default_factory=list)
    cycles: int = 0
    busy: int = 0
    commits: int = 0
    rates: list = field(default_factory=list)

    def fail(self, kind, text):
        self.failures.append("%s: %s" % (kind, text))


def op_registers(op):
    if op.opcode in (ZIP, UNZIP):
        return set(range(op.vs1, op.vs1 + op.nf)), set(range(op.vd, op.vd + op.nf))
    if op.opcode == LOAD:
        return set(range(op.vt, op.vt + op.nf)), set(range(op.vd, op.vd + op.nf))
    return set(range(op.vs1, op.vs1 + op.nf)), set(range(op.vt, op.vt + op.nf))


def scratch_registers(op):
    return set(range(op.vt, op.vt + op.nf))


def body_rows(op):
    """Destination rows that hold a body element, by register."""
    per_row = op.per_row
    rows = {}
    _, destination = op_registers(op)
    first = min(destination)
    for offset in range(op.nf):
        if op.opcode in (ZIP, STORE):
            high = min(op.vl * op.nf - offset * op.elements, op.elements)
        else:
            high = op.vl
        rows[first + offset] = set(range((high - 1) // per_row + 1)) if high > 0 else set()
    return rows


def full_vl(op):
    return op.vl == op.elements


def check_shape(plan, placed, outcome):
    op = plan.op
    _, destination = op_registers(op)
    allowed = destination | scratch_registers(op)
    if not set(plan.scratch) <= scratch_registers(op):
        outcome.fail("registers", "the plan names scratch registers %s beyond v%d to v%d"
                     % (sorted(set(plan.scratch) - scratch_registers(op)), op.vt,
                        max(scratch_registers(op))))
    body = body_rows(op)
    for item in placed:
        reads = set()
        writes = set()
        for cycle, beat in item.beats:
            if not 0 <= beat.rotate < ROW_BYTES:
                outcome.fail("shape", "%s cycle %d rotates by %d" % (item.label, cycle, beat.rotate))
            full = True
            for lane, step in enumerate(beat.lanes):
                if step.read is None or step.shuffle is None \
                        or sorted(step.shuffle) != list(range(SLICE_BYTES)):
                    full = False
                if step.read:
                    if (lane,) + step.read in reads:
                        outcome.fail("shape", "%s reads lane %d v%d row %d twice"
                                     % ((item.label, lane) + step.read))
                    reads.add((lane,) + step.read)
                if step.write:
                    register, row = step.write
                    if (lane,) + step.write in writes:
                        outcome.fail("shape", "%s writes lane %d v%d row %d twice"
                                     % ((item.label, lane) + step.write))
                    writes.add((lane,) + step.write)
                    if register not in allowed:
                        outcome.fail("registers", "%s writes v%d, which is neither a "
                                     "destination nor scratch" % (item.label, register))
                    if item.final and register in body and row not in body[register]:
                        outcome.fail("registers", "%s writes v%d row %d, which holds no body "
                                     "element" % (item.label, register, row))
            # four full slices a beat; only the final pass may drop a row of no body element
            dropped = [lane for lane, step in enumerate(beat.lanes) if step.write is None]
            if not full or dropped and not item.final:
                outcome.fail("rate", "%s cycle %d does not commit four full slices"
                             % (item.label, cycle))
            outcome.commits += LANES - len(dropped)
        if item.beats:
            busy = item.beats[-1][0] - item.beats[0][0] + 1
            committed = sum(step.write is not None for _, beat in item.beats for step in beat.lanes)
            outcome.busy += busy
            outcome.rates.append(128 * committed / busy)
            # at full vl a beat in every cycle; at small vl never longer than the full pass
            ideal = len(reads) // LANES
            if full_vl(op) and busy != ideal or busy > ROWS * op.nf:
                outcome.fail("rate", "%s takes %d cycles for %d slices a lane"
                             % (item.label, busy, ideal))


def lane_events(placed):
    reads = [defaultdict(list) for _ in range(LANES)]
    arrivals = [[] for _ in range(LANES)]
    for item in placed:
        for cycle, beat in item.beats:
            for lane, step in enumerate(beat.lanes):
                if step.read:
                    reads[lane][cycle - step.early].append(step.read[1] & 1)
                if step.write:
                    arrivals[lane].append((cycle + ARRIVAL_DELAY, step.write[1] & 1,
                                           (item.index, cycle)))
    return reads, arrivals


def straight_events(start, rows, reads, arrivals, tag):
    """A class 1 pass over the given rows from start, as the sequencer runs it."""
    for offset, row in enumerate(rows):
        for lane in range(LANES):
            reads[lane][start + offset].append(row & 1)
            arrivals[lane].append((start + offset + ARRIVAL_DELAY, row & 1, (tag, offset)))


def check_bank(placed, outcome):
    reads, arrivals = lane_events(placed)
    for lane in range(LANES):
        failures, _ = bank_lane(reads[lane], sorted(arrivals[lane]))
        for cycle, text in failures:
            outcome.fail("bank", "lane %d cycle %d: %s" % (lane, cycle, text))
    # joined to a class 1 pass before and after, after every idle gap
    first = min(min(cycle - beat_early(beat) for cycle, beat in item.beats) for item in placed)
    last = max(item.beats[-1][0] for item in placed)
    for gap in range(LARGEST_GAP + 1):
        for rows in (range(16), range(1, 16)):
            reads, arrivals = lane_events(placed)
            before = first - gap - len(rows)
            if before % 2 != rows[0] % 2:
                before -= 1
            straight_events(before, rows, reads, arrivals, "before")
            after = last + 1 + gap
            if after % 2 != rows[0] % 2:
                after += 1
            straight_events(after, rows, reads, arrivals, "after")
            for lane in range(LANES):
                failures, _ = bank_lane(reads[lane], sorted(arrivals[lane]))
                for cycle, text in failures[:1]:
                    outcome.fail("bank", "joined at gap %d, lane %d cycle %d: %s"
                                 % (gap, lane, cycle, text))


def describe(version):
    if version is None:
        return "the value before the operation"
    return "the write of pass %d at cycle %d" % version


def check_data(plan, placed, state, outcome):
    """Run the beats with bytes, reads at their cycles and writes visible
    from C7, and compare every read with the version that issue order gives."""
    op = plan.op
    registers = [bytearray(register) for register in state.registers]
    # a pass reads what the passes before it wrote, never its own writes
    order_version = {}
    expected = {}
    for item in placed:
        for cycle, beat in item.beats:
            for lane, step in enumerate(beat.lanes):
                if step.read:
                    expected[(item.index, cycle, lane)] = order_version.get((lane,) + step.read)
        for cycle, beat in item.beats:
            for lane, step in enumerate(beat.lanes):
                if step.write:
                    order_version[(lane,) + step.write] = (item.index, cycle)
    if needs_old(op) or (op.opcode == ZIP and op.vm == 0):
        outcome.fail("merge", "the plan has no old-value merge")
    timed_version = {}
    pending = []                        # (visible cycle, lane, register, row, bytes, version)

    def apply_visible(now):
        keep = []
        for entry in pending:
            if entry[0] <= now:
                _, lane, register, row, content, version = entry
                start = row * ROW_BYTES + lane * SLICE_BYTES
                registers[register][start:start + SLICE_BYTES] = content
                timed_version[(lane, register, row)] = version
            else:
                keep.append(entry)
        pending[:] = sorted(keep, key=lambda entry: entry[0])

    events = sorted(((cycle, item, beat) for item in placed for cycle, beat in item.beats),
                    key=lambda event: event[0])
    for cycle, item, beat in events:
        row_bytes = bytearray(ROW_BYTES)
        for lane, step in enumerate(beat.lanes):
            if not step.read:
                continue
            now = cycle - step.early
            apply_visible(now)
            register, row = step.read
            seen = timed_version.get((lane, register, row))
            wanted = expected[(item.index, cycle, lane)]
            if seen != wanted:
                outcome.fail("order", "%s cycle %d lane %d reads v%d row %d and sees %s, "
                             "issue order needs %s" % (item.label, now, lane, register, row,
                                                       describe(seen), describe(wanted)))
            start = row * ROW_BYTES + lane * SLICE_BYTES
            data = registers[register][start:start + SLICE_BYTES]
            for d in range(SLICE_BYTES):
                row_bytes[(lane * SLICE_BYTES + d + beat.rotate) % ROW_BYTES] = \
                    data[step.shuffle[d]]
        for lane, step in enumerate(beat.lanes):
            if step.write:
                content = bytes(row_bytes[lane * SLICE_BYTES:(lane + 1) * SLICE_BYTES])
                pending.append((cycle + BYPASS_DELAY, lane) + step.write
                               + (content, (item.index, cycle)))
    apply_visible(10 ** 9)
    return registers


def reference(op, state):
    """Registers the model gives, and the bytes that may differ."""
    vpu = state.copy()
    if op.opcode == LOAD:
        # the fill has already put the memory image in the scratch group
        memory = b"".join(bytes(state.registers[op.vt + offset]) for offset in range(op.nf))
        beats = -(-(op.vl * op.nf * op.width) // 32)
        result = vpu.execute(op, load_beats=[memory[32 * k:32 * k + 32] for k in range(beats)])
    else:
        result = vpu.execute(op)
    if result.illegal:
        raise PlanError("illegal operation: " + result.illegal)
    registers = vpu.registers
    agnostic = {register: set(items) for register, items in result.agnostic.items()}
    # the full-rate plans need scratch groups, which end undefined
    if op.opcode != STORE:
        for register in scratch_registers(op):
            agnostic[register] = set(range(REGISTER_BYTES))
    if op.opcode == STORE:
        # the plan ends with the scratch group in memory order, which the drain sends
        total = op.vl * op.nf * op.width
        image = b"".join(result.store_beats)[:total]
        registers = [bytearray(register) for register in registers]
        for offset in range(op.nf):
            chunk = image[offset * REGISTER_BYTES:(offset + 1) * REGISTER_BYTES]
            registers[op.vt + offset][:len(chunk)] = chunk
            agnostic[op.vt + offset] = set(range(len(chunk), REGISTER_BYTES))
    return registers, agnostic


def random_state(seed):
    generator = random.Random(seed)
    vpu = Vpu()
    for register in vpu.registers:
        register[:] = generator.randbytes(REGISTER_BYTES)
    vpu.mask[:] = bytes(generator.getrandbits(1) for _ in range(len(vpu.mask)))
    return vpu


def check_plan(plan, seed=1):
    outcome = Outcome()
    placed = place(plan)
    if not placed:
        outcome.fail("shape", "the plan has no beats")
        return outcome
    check_shape(plan, placed, outcome)
    check_bank(placed, outcome)
    state = random_state(seed)
    got = check_data(plan, placed, state, outcome)
    wanted, agnostic = reference(plan.op, state)
    differences = 0
    for register in range(len(wanted)):
        skip = agnostic.get(register, set())
        for byte in range(REGISTER_BYTES):
            if byte not in skip and got[register][byte] != wanted[register][byte]:
                differences += 1
                if differences <= 3:
                    row, lane = byte // ROW_BYTES, (byte % ROW_BYTES) // SLICE_BYTES
                    outcome.fail("data", "v%d byte %d (row %d lane %d) is %02x, the model "
                                 "gives %02x" % (register, byte, row, lane, got[register][byte],
                                                 wanted[register][byte]))
    if differences > 3:
        outcome.fail("data", "%d more bytes differ" % (differences - 3))
    outcome.cycles = placed[-1].beats[-1][0] - min(cycle - beat_early(beat)
                                                   for cycle, beat in placed[0].beats) + 1
    return outcome


# LABELS OF ELEMENTS

def half_labels(width, f, u, upper):
    """Elements of destination slice u of field f, lower or upper 8 bytes."""
    per_slice = SLICE_BYTES // width
    first = u * per_slice + (per_slice // 2 if upper else 0)
    return [(i, f, byte) for i in range(first, first + per_slice // 2) for byte in range(width)]


# TWO-FIELD CONSTRUCTION

def shuffle_rows(row):
    """Scratch row of source group row rho after the first pass: rows 1 and 2
    of every four swap, so that the row's parity is that of m = rho / 2."""
    return 4 * (row // 4) + 2 * (row % 2) + (row // 2) % 2


def two_field_templates():
    """Beat templates of UNZIP nf = 2 over a full group, as
    (pass, reads, writes, rotate, outputs) on symbolic slices.

    A slice is ("src", rho, lane), ("tmp", row, lane) or ("dst", f, row, lane).
    An output is ("copy", lane) for a whole-slice move, or a list of halves
    (f, u, upper) of destination slice u of field f.
    """
    templates = []
    # pass 0: whole rows, rotated by two lanes in every other block of four rows
    location = {}
    flips = [rho for rho in range(32) if rho % 4 in (1, 2)]
    keeps = [rho for rho in range(32) if rho % 4 in (0, 3)]
    for rho in flips + keeps:
        shift = 2 * ((rho // 4) % 2)
        target = shuffle_rows(rho)
        reads = [("src", rho, lane) for lane in range(LANES)]
        writes = [("tmp", target, lane) for lane in range(LANES)]
        outputs = [("copy", (lane - shift) % LANES) for lane in range(LANES)]
        templates.append((0, reads, writes, 16 * shift, outputs))
        for lane in range(LANES):
            u, upper = divmod(4 * rho + lane, 2)
            location[(u, upper)] = ("tmp", target, (lane + shift) % LANES)

    def pair(j, p, group):
        # the two slices of residue j in rows of parity p: type A sits in lanes 2 and 3
        rows = (4 * group + p, 4 * group + p + 2)
        a = next(m for m in rows if (m // 2 + j) % 2 == 1)
        b = rows[0] if a == rows[1] else rows[1]
        return 4 * a + j, 4 * b + j

    # pass 1: in place, the halves of four slices of residues j and j + 1
    intermediate = {}
    for group in range(4):
        for j in range(4):
            for p in range(2):
                a_j, b_j = pair(j, p, group)
                a_n, b_n = pair((j + 1) % 4, p, group)
                reads = [location[(b_n, 0)], location[(b_j, 1)], location[(a_n, 0)],
                         location[(a_j, 1)]]
                for lane, name in enumerate(reads):
                    if name[2] != lane:
                        raise PlanError("pass 1 slice %r is not in lane %d" % (name, lane))
                outputs = [
                    [(0, a_j, True), (0, b_n, False)],
                    [(1, b_n, False), (0, b_j, True)],
                    [(1, b_j, True), (1, a_n, False)],
                    [(0, a_n, False), (1, a_j, True)],
                ]
                templates.append((1, reads, list(reads), 8, outputs))
                for y in range(LANES):
                    intermediate[(group, p, (j - y) % 4, j)] = reads[y]

    # pass 2: cycle kappa of each group and parity, four destination slices
    for group in range(4):
        for kappa in range(4):
            for p in range(2):
                reads = [None] * LANES
                writes = [None] * LANES
                outputs = [None] * LANES
                for j in range(4):
                    a_j, b_j = pair(j, p, group)
                    if kappa in (j, (j + 1) % 4):
                        u, f = a_j, 0 if kappa == j else 1
                    else:
                        u, f = b_j, 0 if kappa == (j - 1) % 4 else 1
                    reads[(j - kappa) % 4] = intermediate[(group, p, kappa, j)]
                    writes[j] = ("dst", f, u // 4, j)
                    outputs[j] = [(f, u, False), (f, u, True)]
                templates.append((2, reads, writes, (16 * kappa + 8) % ROW_BYTES, outputs))
    return templates


CONSTRUCTIONS = {2: ("two-field exchange", two_field_templates)}
STAGES = 3                              # passes of one two-field exchange


# PLANS FOR EACH OPERATION

def symbolic_contents(templates, width, nf):
    """Resolve the outputs of UNZIP templates to labels, and return the
    labels that each template reads."""
    held = {}
    for rho in range(ROWS * nf):
        for lane in range(LANES):
            start = rho * ROW_BYTES + lane * SLICE_BYTES
            held[("src", rho, lane)] = tuple(
                (byte // width // nf, byte // width % nf, byte % width)
                for byte in range(start, start + SLICE_BYTES))
    read_labels = []
    for index, (stage, reads, writes, rotate, outputs) in enumerate(templates):
        read_labels.append([held[name] for name in reads])
        results = []
        for lane in range(LANES):
            item = outputs[lane]
            if isinstance(item, tuple) and item[0] == "copy":
                results.append(held[reads[item[1]]])
            else:
                results.append(tuple(label for f, u, upper in item
                                     for label in half_labels(width, f, u, upper)))
        for lane in range(LANES):
            held[writes[lane]] = results[lane]
        templates[index] = (stage, reads, writes, rotate, results)
    return read_labels


def layers(nf):
    """Two-field exchanges that make an nf-field UNZIP, nf a power of two.
    Layer l pairs slots s and s + 2**l; the even fields of a pair stay in
    its first slot, so after the last layer slot f holds field f."""
    if nf < 2 or nf & (nf - 1):
        raise NotPlanned("nf = %d is not a power of two, and only two-field exchanges "
                         "are constructed" % nf)
    result = []
    span = 1
    while span < nf:
        result.append([(slot, slot + span) for slot in range(nf) if slot % (2 * span) < span])
        span *= 2
    return result


VIRTUAL_MIDDLE = 100                    # register numbers of slices placed later
VIRTUAL_SCRATCH = 200


def op_groups(op):
    """Group, fields, intermediate and scratch registers of the UNZIP that
    the plan runs forwards (UNZIP, LOAD) or backwards (ZIP, STORE). With
    more than one layer the intermediate and scratch slices are virtual,
    and allocate() places them in the scratch group afterwards."""
    def group(first):
        return list(range(first, first + op.nf))
    if op.nf > 2:
        scratch = group(VIRTUAL_SCRATCH)
        middle = group(VIRTUAL_MIDDLE)
    else:
        scratch = group(op.vt)
        middle = []
    if op.opcode == UNZIP:
        return group(op.vs1), group(op.vd), middle, scratch
    if op.opcode == LOAD:
        return group(op.vt), group(op.vd), middle, scratch
    if op.opcode == ZIP:
        return group(op.vd), group(op.vs1), middle, scratch
    return group(op.vt), group(op.vs1), middle, scratch


def unit_resolver(pair, source, target, scratch):
    """Register and row of a symbolic slice of one two-field exchange."""
    def resolve(name):
        if name[0] == "src":
            return source[pair[name[1] // ROWS]], name[1] % ROWS
        if name[0] == "tmp":
            return scratch[pair[name[1] // ROWS]], name[1] % ROWS
        return target[pair[name[1]]], name[2]
    return resolve


def unit_labels(op, registers, forward):
    """Labels of a two-field exchange's input in its own numbering: a group
    of two registers going forwards, two fields going backwards."""
    contents = Contents()
    for index, register in enumerate(registers):
        for row in range(ROWS):
            for lane in range(LANES):
                start = row * ROW_BYTES + lane * SLICE_BYTES
                labels = []
                for byte in range(start, start + SLICE_BYTES):
                    if forward:
                        n, part = divmod(index * REGISTER_BYTES + byte, op.width)
                        labels.append((n // 2, n % 2, part))
                    else:
                        labels.append((byte // op.width, index, byte % op.width))
                contents.set(lane, register, row, labels)
    return contents


def build_plan(op):
    if needs_old(op) or (op.opcode == ZIP and op.vm == 0):
        raise NotPlanned("the old-value merge on the final pass is not planned")
    group, fields, middle, scratch = op_groups(op)
    plan_layers = layers(op.nf)
    name, maker = CONSTRUCTIONS[2]
    templates = maker()
    read_labels = symbolic_contents(templates, op.width, 2)
    forward = op.opcode in (UNZIP, LOAD)

    # forward steps: (stage, unit, reads, writes, rotate, outputs, read labels)
    steps = []
    for depth, units in enumerate(plan_layers):
        source = group if depth == 0 else middle
        target = fields if depth == len(plan_layers) - 1 else middle
        for unit, pair in enumerate(units):
            resolve = unit_resolver(pair, source, target, scratch)
            for index, (stage, reads, writes, rotate, outputs) in enumerate(templates):
                steps.append((STAGES * depth + stage, (depth, unit), [resolve(x) for x in reads],
                              [resolve(x) for x in writes], rotate, outputs, read_labels[index]))
    stages = STAGES * len(plan_layers)
    if not forward:
        # the inverse: every beat run backwards, the last pass first
        steps = [(stages - 1 - stage, unit, writes, reads, (ROW_BYTES - rotate) % ROW_BYTES,
                  labels, outputs)
                 for stage, unit, reads, writes, rotate, outputs, labels in reversed(steps)]
        steps.sort(key=lambda step: step[0])
    steps = prune(op, [step[:6] for step in steps], stages)

    # beats, each exchange with its own labels
    contents = {}
    passes = []
    for stage in range(stages):
        beats = []
        updates = defaultdict(list)
        for step_stage, unit, reads, writes, rotate, outputs in steps:
            if step_stage != stage:
                continue
            if unit not in contents:
                depth, number = unit
                pair = plan_layers[depth][number]
                if forward:
                    inputs = group if depth == 0 else middle
                else:
                    inputs = fields if depth == len(plan_layers) - 1 else middle
                contents[unit] = unit_labels(op, [inputs[slot] for slot in pair], forward)
            parity = next(write[1] % 2 for write in writes if write)
            early = tuple(read[1] % 2 != parity for read in reads)
            # the inverse's halves arrive in another order, which only an exchange's last pass fixes
            beats.append(make_beat(contents[unit], rotate, reads, writes, outputs, early,
                                   exact=forward or stage % STAGES == STAGES - 1,
                                   updates=updates[unit]))
        # a pass reads every slice before its own writes land
        for unit, items in updates.items():
            for lane, write, labels in items:
                contents[unit].set(lane, *write, labels)
        passes.append(PlanPass("%s pass %d" % (op.name, stage), sequence(beats),
                               final=stage == stages - 1))
    plan = Plan(op, passes, tuple(range(op.vt, op.vt + op.nf)),
                "%s, %d layers" % (name, len(plan_layers)))
    if middle:
        allocate(plan)
    return plan


def allocate(plan):
    """Place the virtual slices in the scratch group, in their own lane and
    on their row parity. A slice read in cycle r may be overwritten by a beat
    issued from r - 5 on, because that write is bypassed only from 6 cycles
    after the beat. Slots are handed out in issue order, except for a STORE,
    whose final pass writes the scratch group as its result; there the slots
    are handed out backwards from those writes."""
    op = plan.op
    placed = place(plan)
    scratch = range(op.vt, op.vt + op.nf)

    def virtual(register):
        return register >= VIRTUAL_MIDDLE

    # every access in issue order
    events = []                         # (cycle, order, kind, lane, key, item, step)
    for item in placed:
        for cycle, beat in item.beats:
            for lane, step in enumerate(beat.lanes):
                if step.read:
                    events.append((cycle - step.early, 0, "read", lane, step.read, item.index, step))
                if step.write:
                    events.append((cycle + BYPASS_DELAY - 1, 1, "write", lane, step.write,
                                   item.index, step))
    events.sort(key=lambda event: (event[0], event[1]))

    real_writes = defaultdict(list)
    for cycle, order, kind, lane, key, index, step in events:
        if kind == "write" and key[0] in scratch:
            real_writes[(lane,) + key].append(cycle)

    # versions of virtual slices: write step, read step, cycles and pass
    versions = []
    open_versions = {}
    for cycle, order, kind, lane, key, index, step in events:
        slot = (lane,) + key
        if not virtual(key[0]):
            continue
        if kind == "write":
            open_versions[slot] = [lane, key[1] % 2, step, cycle, index, None, 10 ** 9]
            versions.append(open_versions[slot])
        else:
            version = open_versions.pop(slot)
            version[5], version[6] = step, cycle

    # real accesses of the scratch group fix when a slot is taken
    loaded = {(lane,) + key: cycle for cycle, _, kind, lane, key, _, _ in events
              if kind == "read" and key[0] in scratch}
    slots = [(lane, register, row) for lane in range(LANES) for register in scratch
             for row in range(ROWS)]
    if op.opcode == STORE:
        # backwards from the real writes, which a slice must be read before
        release = {slot: min(real_writes.get(slot, [10 ** 9])) for slot in slots}
        taken_in = {slot: None for slot in slots}
        for lane, parity, write, written, index, read, needed in sorted(
                versions, key=lambda version: -version[6]):
            fits = [slot for slot in slots if slot[0] == lane and slot[2] % 2 == parity
                    and needed <= release[slot] and taken_in[slot] != index]
            if not fits:
                raise PlanError("no free scratch slot in lane %d at cycle %d" % (lane, written))
            slot = min(fits, key=lambda slot: release[slot])
            release[slot], taken_in[slot] = written, index
            write.write = slot[1:]
            if read is not None:
                read.read = slot[1:]
        return
    since = {slot: loaded.get(slot, -1) for slot in slots}
    taken_in = {slot: None for slot in slots}
    for lane, parity, write, written, index, read, needed in versions:
        fits = [slot for slot in slots if slot[0] == lane and slot[2] % 2 == parity
                and since[slot] is not None and since[slot] <= written
                and taken_in[slot] != index]
        if not fits:
            raise PlanError("no free scratch slot in lane %d at cycle %d" % (lane, written))
        slot = min(fits, key=lambda slot: since[slot])
        since[slot], taken_in[slot] = (needed if read is not None else None), index
        write.write = slot[1:]
        if read is not None:
            read.read = slot[1:]


def prune(op, steps, stages):
    """Drop the beats that no body element needs, and the final writes to
    rows that hold no body element."""
    body = body_rows(op)
    kept = []
    needed = set()
    for stage in reversed(range(stages)):
        for stage_of, unit, reads, writes, rotate, outputs in reversed(steps):
            if stage_of != stage:
                continue
            if stage == stages - 1:
                writes = [write if write and write[1] in body.get(write[0], {write[1]})
                          else None for write in writes]
                keep = any(writes)
            else:
                keep = any((lane,) + write in needed for lane, write in enumerate(writes))
            if keep:
                kept.append((stage, unit, reads, writes, rotate, outputs))
                needed.update((lane,) + read for lane, read in enumerate(reads))
    kept.reverse()
    return kept


def sequence(beats):
    """Cycle offsets for a pass: every beat on the parity of its writes, a
    lane never reading twice in a cycle, beats with early reads first."""
    if not beats:
        return []
    early = [beat for beat in beats if beat_early(beat)]
    direct = [beat for beat in beats if not beat_early(beat)]
    base = beat_parity((early or direct)[0])
    ordered = []
    for group in (early, direct):
        remaining = list(group)
        while remaining:
            parity = (base + len(ordered)) % 2
            pick = next((beat for beat in remaining if beat_parity(beat) == parity),
                        remaining[0])
            remaining.remove(pick)
            ordered.append(pick)
    slots = []
    last_read = [-10] * LANES
    offset = -1
    for beat in ordered:
        offset += 1
        while (offset + base) % 2 != beat_parity(beat) or any(
                step.read and offset - step.early <= last_read[lane]
                for lane, step in enumerate(beat.lanes)):
            offset += 1
        while len(slots) < offset:
            slots.append(None)
        slots.append(beat)
        for lane, step in enumerate(beat.lanes):
            if step.read:
                last_read[lane] = offset - step.early
    return slots


# CASES AND COMMAND LINE

def case_ops():
    """Every operation, nf, width and vl = 1, a partial vl and the full vl,
    unmasked and masked, with agnostic and undisturbed tails."""
    for name in OPERATIONS:
        for nf in range(2, 9):
            for eew in range(4):
                elements = REGISTER_BYTES >> eew
                for vl in (1, elements // 3 + 1, elements):
                    for vm, ta, ma in ((1, 1, 1), (0, 1, 1), (0, 1, 0), (1, 0, 1)):
                        if name == "STORE" and vm == 0:
                            continue
                        fields = dict(opcode=OPCODES[name], eew=eew, nf=nf, vl=vl, vm=vm,
                                      ta=ta, ma=ma)
                        if name in ("ZIP", "UNZIP"):
                            fields.update(vs1=0, vd=8, vt=16)
                        elif name == "LOAD":
                            fields.update(vd=0, vt=16)
                        else:
                            fields.update(vs1=0, vt=16)
                        yield Op(**fields)


def run_check(arguments):
    began = time.time()
    passed, failed, unplanned = [], [], []
    for op in case_ops():
        try:
            plan = build_plan(op)
        except NotPlanned as reason:
            unplanned.append((op, str(reason)))
            continue
        except PlanError as error:
            failed.append((op, ["plan: %s" % error]))
            continue
        outcome = check_plan(plan)
        (failed if outcome.failures else passed).append((op, outcome.failures))
    for op, failures in failed[:12]:
        print("FAIL %s" % op.describe())
        for text in failures[:3]:
            print("    %s" % text)
    reasons = defaultdict(int)
    for op, reason in unplanned:
        reasons[reason] += 1
    for reason, count in sorted(reasons.items()):
        print("NOT PLANNED: %d cases, %s" % (count, reason))
    verdict = "PASS" if not failed and not unplanned else "FAIL"
    print("%s: %d cases pass, %d fail, %d not planned (coverage misses) of %d (%.1f s)"
          % (verdict, len(passed), len(failed), len(unplanned),
             len(passed) + len(failed) + len(unplanned), time.time() - began))
    # a case that is not planned is a miss, not a pass
    return 1 if failed or unplanned else 0


def run_table(arguments):
    print("%-6s %2s %5s %6s %8s %7s  %s" % ("op", "nf", "eew", "passes", "scratch", "cycles",
                                           "bits per cycle by pass"))
    for name in OPERATIONS:
        for nf in range(2, 9):
            for eew in range(4):
                op = next(op for op in case_ops() if op.name == name and op.nf == nf
                          and op.eew == eew and op.vl == op.elements and op.vm == 1
                          and op.ta == 1)
                try:
                    plan = build_plan(op)
                except NotPlanned:
                    print("%-6s %2d %5d  not planned" % (name, nf, 8 << eew))
                    continue
                outcome = check_plan(plan)
                status = "" if not outcome.failures else "  FAILS CHECK"
                print("%-6s %2d %5d %6d %8d %7d  %s%s"
                      % (name, nf, 8 << eew, len(plan.passes), len(plan.scratch), outcome.cycles,
                         " ".join("%d" % rate for rate in outcome.rates), status))
    return 0


def run_bad(directory):
    """Every plan under the directory must be rejected."""
    paths = sorted(Path(directory).glob("*.json"))
    if not paths:
        print("no bad plans in %s" % directory)
        return 1
    missed = 0
    for path in paths:
        case = json.loads(path.read_text())
        try:
            plan = plan_from_json(case)
            outcome = check_plan(plan)
            failures = outcome.failures
        except Exception as error:
            print("%-40s ERROR %s: %s" % (path.name, type(error).__name__, error))
            missed += 1
            continue
        kinds = {text.split(":")[0] for text in failures}
        if case["check"] in kinds:
            print("%-40s rejected: %s" % (path.name, next(text for text in failures
                                                          if text.startswith(case["check"]))))
        else:
            print("%-40s NOT REJECTED by %s" % (path.name, case["check"]))
            missed += 1
    print("%d of %d bad plans rejected" % (len(paths) - missed, len(paths)))
    return 1 if missed else 0


def first_beat(plan, index):
    return next(beat for beat in plan.passes[index].beats if beat is not None)


def bad_plans():
    """Plans with one fault each, and the check that must catch it."""
    op = Op(opcode=UNZIP, eew=2, nf=2, vl=256, vs1=0, vd=8, vt=16)
    cases = {}

    plan = build_plan(op)
    beat = first_beat(plan, 1)
    beat.rotate = (beat.rotate + 8) % ROW_BYTES
    cases["exchange_rotate_off_by_half_slice"] = ("data", plan)

    plan = build_plan(op)
    step = first_beat(plan, 2).lanes[0]
    step.early = not step.early
    cases["final_pass_read_on_wrong_parity"] = ("bank", plan)

    plan = build_plan(op)
    first_beat(plan, 1).lanes[2].write = None
    cases["exchange_beat_commits_three_slices"] = ("rate", plan)

    plan = build_plan(op)
    step = first_beat(plan, 0).lanes[0]
    step.write = (24, step.write[1])
    cases["first_pass_writes_outside_scratch"] = ("registers", plan)

    plan = build_plan(Op(opcode=UNZIP, eew=0, nf=4, vl=1024, vs1=0, vd=8, vt=16))
    beat = first_beat(plan, 4)
    beat.lanes[1].shuffle = (0,) + beat.lanes[1].shuffle[:-1]
    cases["four_field_shuffle_repeats_a_byte"] = ("rate", plan)

    plan = build_plan(Op(opcode=UNZIP, eew=1, nf=4, vl=512, vs1=0, vd=8, vt=16))
    beats = [beat for beat in plan.passes[1].beats if beat is not None]
    beats[0].lanes[0].write = beats[-1].lanes[0].read
    cases["scratch_slot_overwritten_before_read"] = ("order", plan)
    return cases


def write_bad(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    for name, (check, plan) in bad_plans().items():
        data = {"generator": "model/fullrate.py --write-bad", "check": check}
        data.update(plan_to_json(plan))
        (directory / (name + ".json")).write_text(json.dumps(data) + "\n")
        print("wrote %s" % (directory / (name + ".json")))
    return 0


def plan_to_json(plan):
    passes = []
    for plan_pass in plan.passes:
        beats = []
        for beat in plan_pass.beats:
            if beat is None:
                beats.append(None)
                continue
            beats.append({"rotate": beat.rotate, "lanes": [
                {"read": step.read, "early": step.early, "shuffle": step.shuffle,
                 "write": step.write} for step in beat.lanes]})
        passes.append({"label": plan_pass.label, "final": plan_pass.final, "beats": beats})
    return {"op": plan.op.__dict__, "scratch": list(plan.scratch), "passes": passes}


def plan_from_json(data):
    passes = []
    for item in data["passes"]:
        beats = []
        for beat in item["beats"]:
            if beat is None:
                beats.append(None)
                continue
            lanes = [LaneBeat(tuple(step["read"]) if step["read"] else None, step["early"],
                              tuple(step["shuffle"]) if step["shuffle"] else None,
                              tuple(step["write"]) if step["write"] else None)
                     for step in beat["lanes"]]
            beats.append(Beat(beat["rotate"], lanes))
        passes.append(PlanPass(item["label"], beats, item["final"]))
    return Plan(Op(**data["op"]), passes, tuple(data["scratch"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="check every case")
    parser.add_argument("--table", action="store_true", help="passes and cycles at full vl")
    parser.add_argument("--bad", metavar="DIRECTORY", help="expect every plan in it to be rejected")
    parser.add_argument("--write-bad", metavar="DIRECTORY", help="write the bad plans into it")
    arguments = parser.parse_args()
    if arguments.write_bad:
        return write_bad(arguments.write_bad)
    if arguments.bad:
        return run_bad(arguments.bad)
    if arguments.table:
        return run_table(arguments)
    if arguments.check:
        return run_check(arguments)
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
