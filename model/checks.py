import json
import re
import random
from collections import defaultdict
from pathlib import Path

import blockplan
from lanesim import bank_events, bank_lane, simulate, unzip_map, zip_map
from tables import (BANK_WRITE_DELAY, STAGING_BEATS, PassSpec, Timeline, build,
                    pass_from_json)
from vpu_model import (ALU_VV, ALU_VX, BANK_BITS, BANK_WORDS, LANES, LOAD, MOVE, MSET, MVXS,
                       REGISTERS, REGISTER_BYTES, ROTATE, ROWS, ROW_BYTES, SLICE_BYTES, SPLAT,
                       STORE, UNZIP, ZIP, Op, Vpu, bank_location, byte_location,
                       illegal_reason)

MAX_SHOWN = 12
TAIL_WINDOW = 4
HEAD_WINDOW = 10
LARGEST_GAP = 11


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.counts = defaultdict(int)
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def count(self, what, amount=1):
        self.counts[what] += amount


# MAP

def canonical_map():
    return {(register, row): bank_location(register, row)
            for register in range(REGISTERS) for row in range(ROWS)}


def map_failures(bank_map):
    failures = []
    seen = {}
    for (register, row), (pair, address) in sorted(bank_map.items()):
        if pair not in (0, 1) or not 0 <= address < BANK_WORDS:
            failures.append("v%d row %d maps outside the banks (pair %d, address %d)"
                            % (register, row, pair, address))
            continue
        if (pair, address) in seen:
            other = seen[(pair, address)]
            failures.append("v%d row %d and v%d row %d share pair %d address %d"
                            % (other[0], other[1], register, row, pair, address))
        seen[(pair, address)] = (register, row)
    missing = [(register, row) for register in range(REGISTERS) for row in range(ROWS)
               if (register, row) not in bank_map]
    for register, row in missing:
        failures.append("v%d row %d has no bank word" % (register, row))
    bits = len(seen) * 2 * BANK_BITS
    if bits != 4 * BANK_WORDS * BANK_BITS or bits != REGISTERS * REGISTER_BYTES * 8 // LANES:
        failures.append("the banks hold %d bits of register data in each lane, not %d"
                        % (bits, 4 * BANK_WORDS * BANK_BITS))
    return failures


def check_map():
    report = Report("map")
    for text in map_failures(canonical_map()):
        report.fail(text)
    report.count("rows", REGISTERS * ROWS)
    places = set()
    for byte in range(REGISTER_BYTES):
        places.add(byte_location(byte))
    if len(places) != REGISTER_BYTES:
        report.fail("register bytes do not map one to one onto row, lane and byte")
    report.count("bytes", REGISTER_BYTES)
    return report


# PASS SHAPES

def straight_specs():
    """Every straight pass shape. The bank pattern depends on the kind and
    the rows only, so one element width stands for all."""
    eew = 3
    per_row = 8
    specs = []
    for last in range(ROWS):
        vl = per_row * (last + 1)
        specs.append(PassSpec("class1", Op(MOVE, eew=eew, vd=9, vs1=1, vl=vl), tuple(range(last + 1)),
                              1, 9, label="MOVE"))
        specs.append(PassSpec("splat", Op(SPLAT, eew=eew, vd=9, vl=vl), tuple(range(last + 1)),
                              0, 9, label="SPLAT"))
        specs.append(PassSpec("class2", Op(ALU_VV, eew=eew, vd=9, vs1=1, vs2=2, vl=vl),
                              tuple(range(last + 1)), 1, 9, label="ALU_VV"))
        for first in range(last + 1):
            rows = tuple(range(first, last + 1))
            vstart = per_row * first + 1
            specs.append(PassSpec("splat", Op(SPLAT, eew=eew, vd=9, vl=vl, vstart=vstart),
                                  rows, 0, 9, label="SPLAT old"))
            specs.append(PassSpec("mset", Op(MSET, eew=eew, vs1=1, vl=vl, vstart=vstart),
                                  rows, 1, 0, label="MSET"))
            specs.append(PassSpec("class2old", Op(MOVE, eew=eew, vd=9, vs1=1, vl=vl,
                                                  vstart=vstart), rows, 1, 9, label="MOVE old"))
            specs.append(PassSpec("class3", Op(ALU_VV, eew=eew, vd=9, vs1=1, vs2=2, vl=vl,
                                               vstart=vstart), rows, 1, 9, label="ALU_VV old"))
    for count in range(1, 129):
        op = Op(STORE, eew=0, vs1=0, vt=16, nf=8, vl=count * 8)
        specs.append(PassSpec("drain", op, tuple(range(count)), 16, label="STORE drain paced"))
    for count in range(1, 17):
        op = Op(STORE, eew=0, vs1=0, vt=16, nf=1, vl=count * 64)
        specs.append(PassSpec("drain", op, tuple(range(count)), 0, label="STORE drain"))
    specs.append(PassSpec("mvxs", Op(MVXS, eew=3, vs1=1), (0,), 1, label="MVXS"))
    return specs


def gather_specs():
    """One gather op per distinct table shape over every width and vl."""
    unzip_keys = {}
    zip_keys = {}
    for nf in range(1, 9):
        for eew in range(4):
            elements = REGISTER_BYTES >> eew
            per_row = ROW_BYTES >> eew
            for vl in range(1, elements + 1):
                for ta in (1, 0):
                    old = ta == 0 and vl < elements
                    blocks = (vl - 1) // per_row + 1
                    key = (nf, blocks, old)
                    if key not in unzip_keys:
                        unzip_keys[key] = Op(UNZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, ta=ta)
                    key = (nf, blocks, (vl * nf - 1) // per_row, old)
                    if key not in zip_keys:
                        zip_keys[key] = Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, ta=ta)
    specs = []
    for op in unzip_keys.values():
        specs.append(PassSpec("unzip", op, source=op.vs1, destination=op.vd, label="UNZIP"))
    for op in zip_keys.values():
        specs.append(PassSpec("zip", op, source=op.vs1, destination=op.vd, label="ZIP"))
    for nf in range(1, 9):
        for eew in range(4):
            op = Op(UNZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=5, vm=0, ma=0)
            specs.append(PassSpec("unzip", op, source=op.vs1, destination=op.vd,
                                  label="UNZIP masked"))
            per_row = ROW_BYTES >> eew
            for vl in (5, 2 * per_row + 3):
                op = Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, vm=0)
                specs.append(PassSpec("zip", op, source=op.vs1, destination=op.vd,
                                      label="ZIP masked"))
    return specs


def fill_specs():
    specs = []
    for beats in range(1, STAGING_BEATS + 1):
        op = Op(LOAD, eew=0, vd=0, vt=16, nf=8, vl=beats * 4)
        specs.append(PassSpec("fill", op, destination=16, first_beat=0, beats=beats,
                              label="LOAD fill"))
    return specs


REALIZED = {}


def realize(spec):
    """The spec built at each start parity it allows."""
    if spec in REALIZED:
        return REALIZED[spec]
    built = []
    if spec.kind not in ("zip", "unzip", "fill"):
        REALIZED[spec] = built
    for start in (0, 1):
        placed = build(spec, start)
        if placed is not None:
            built.append(placed)
    return built


def op_sequences():
    """LOAD and STORE as the sequencer places their passes.

    Every width reaches 16 blocks at full vl, so the long cases are run at
    one width only.
    """
    sequences = []
    for nf in range(1, 9):
        for eew in range(4):
            elements = REGISTER_BYTES >> eew
            per_row = ROW_BYTES >> eew
            vls = {1, per_row - 1, per_row + 1, 5 * per_row + 3}
            if eew == 3:
                vls |= {elements // 2 + 1, elements}
            for vl in sorted(vls):
                if vl < 1:
                    continue
                for vm, ta, ma in ((1, 1, 1), (0, 1, 0), (1, 0, 1)):
                    sequences.append(Op(LOAD, eew=eew, vd=0, vt=16, nf=nf, vl=vl, vm=vm, ta=ta,
                                        ma=ma))
                sequences.append(Op(STORE, eew=eew, vs1=0, vt=16, nf=nf, vl=vl))
    return sequences


def place_alone(op, first_cycle=0, load_beats=None):
    timeline = Timeline(first_cycle)
    timeline.place_op(op, load_beats=load_beats)
    return timeline.passes


# BANK RULE

def bank_failures(passes):
    reads, arrivals = bank_events(passes)
    failures = []
    for lane in range(LANES):
        lane_failures, _ = bank_lane(reads[lane], arrivals[lane])
        failures.extend((lane, cycle, text) for cycle, text in lane_failures)
    return failures


def describe_passes(passes):
    return " then ".join("%s (%s) at %d" % (placed.label, placed.op.describe(), placed.start)
                         for placed in passes)


def lane_signature(placed, lane, origin, low, high):
    reads = []
    arrivals = []
    first = max(0, origin + low - BANK_WRITE_DELAY - placed.start)
    last = min(len(placed.cycles), origin + high - placed.start)
    for offset in range(first, last):
        cycle = placed.cycles[offset]
        now = placed.start + offset
        step = cycle.lanes[lane]
        if step.read and low <= now - origin < high:
            reads.append((now - origin, step.read.row & 1))
        if step.write and step.write.commit:
            arrival = now + BANK_WRITE_DELAY
            if low <= arrival - origin < high:
                arrivals.append((arrival - origin, step.write.row & 1))
    return (origin % 2, tuple(reads), tuple(arrivals))


def check_bank_rule():
    report = Report("bank")
    straight = straight_specs()
    gathers = gather_specs()
    fills = fill_specs()

    # single passes
    tails = {}
    heads = {}
    fill_tails = {}
    fill_heads = {}
    for spec in straight + gathers + fills:
        for placed in realize(spec):
            report.count("single passes")
            for lane, cycle, text in bank_failures([placed]):
                report.fail("%s: lane %d cycle %d: %s" % (describe_passes([placed]), lane,
                                                          cycle, text))
            for lane in range(LANES):
                tail = lane_signature(placed, lane, placed.end, -TAIL_WINDOW, 64)
                head = lane_signature(placed, lane, placed.start, 0, HEAD_WINDOW)
                if spec.kind == "fill":
                    fill_tails.setdefault(tail, placed)
                    fill_heads.setdefault(head, placed)
                else:
                    tails.setdefault(tail, placed)
                heads.setdefault(head, placed)

    # back-to-back pairs, lane by lane
    def pair(tail_set, head_set):
        for tail, first in tail_set.items():
            for head, second in head_set.items():
                for gap in range(LARGEST_GAP + 1):
                    if (tail[0] + gap) % 2 != head[0]:
                        continue
                    report.count("pairs by lane and gap")
                    if gap % 2:
                        report.count("pairs with an odd gap")
                    # cycles count from the first free cycle, placed on its own parity
                    origin = tail[0]
                    reads = defaultdict(list)
                    for cycle, pair_bit in tail[1]:
                        reads[origin + cycle].append(pair_bit)
                    for cycle, pair_bit in head[1]:
                        reads[origin + cycle + gap].append(pair_bit)
                    arrivals = [(origin + cycle, pair_bit, ("first", cycle))
                                for cycle, pair_bit in tail[2]]
                    arrivals += [(origin + cycle + gap, pair_bit, ("second", cycle))
                                 for cycle, pair_bit in head[2]]
                    arrivals.sort()
                    failures, _ = bank_lane(reads, arrivals)
                    for cycle, text in failures:
                        report.fail("%s ends, %s starts after an idle gap of %d: %d cycles after "
                                    "the first pass ends: %s"
                                    % (describe_passes([first]), second.label + " (" +
                                       second.op.describe() + ")", gap, cycle - origin, text))
    pair(tails, heads)
    pair(fill_tails, fill_heads)
    report.notes.append("%d distinct lane tails and %d distinct lane heads" % (len(tails),
                                                                             len(heads)))

    # operations with several passes
    for op in op_sequences():
        passes = place_alone(op)
        report.count("LOAD and STORE sequences")
        for lane, cycle, text in bank_failures(passes):
            report.fail("%s: lane %d cycle %d: %s" % (describe_passes(passes), lane, cycle, text))

    # odd gaps after a short last pass
    producer = Op(MOVE, eew=3, vd=2, vs1=1, vl=100)
    for gap in range(10):
        for follower in (Op(MOVE, eew=3, vd=4, vs1=3, vl=100),
                         Op(UNZIP, eew=3, vd=8, vs1=12, nf=3, vl=40),
                         Op(ALU_VV, eew=3, vd=5, vs1=6, vs2=7, vl=100, vm=0, ma=0)):
            timeline = Timeline()
            timeline.place_op(producer)
            timeline.place_op(follower, gap=gap)
            report.count("13-row move pairs")
            for lane, cycle, text in bank_failures(timeline.passes):
                report.fail("%s: lane %d cycle %d: %s" % (describe_passes(timeline.passes), lane,
                                                          cycle, text))

    # register numbers do not move the bank pattern
    generator = random.Random(7)
    samples = 0
    while samples < 300:
        op = random_op(generator)
        if illegal_reason(op):
            continue
        canonical = canonical_registers(op)
        if illegal_reason(canonical):
            continue
        samples += 1
        trace = bank_trace(place_alone(op))
        if trace != bank_trace(place_alone(canonical)):
            report.fail("%s: bank pattern changes with register numbers" % op.describe())
    report.count("register placements sampled", samples)
    return report


def bank_trace(passes):
    reads, arrivals = bank_events(passes)
    return [(sorted(reads[lane].items()), [(cycle, pair) for cycle, pair, _ in arrivals[lane]])
            for lane in range(LANES)]


def random_op(generator, opcodes=None):
    opcode = generator.choice(opcodes or (MOVE, ALU_VV, ALU_VX, ROTATE, ZIP, UNZIP, STORE, SPLAT,
                                          MSET, MVXS, LOAD))
    eew = generator.randrange(4)
    elements = REGISTER_BYTES >> eew
    nf = generator.randrange(1, 9) if opcode in (ZIP, UNZIP, LOAD, STORE) else 1
    vl = generator.choice((generator.randrange(1, elements + 1), elements, 1))
    group_op = opcode in (ZIP, UNZIP, LOAD, STORE)
    vstart = 0 if group_op or generator.random() < 0.5 else generator.randrange(vl)
    vm = 1 if opcode == STORE or generator.random() < 0.5 else 0
    return Op(opcode, func=generator.randrange(16), eew=eew, vd=generator.randrange(32),
              vs1=generator.randrange(32), vs2=generator.randrange(32),
              vt=generator.randrange(32), nf=nf, vm=vm, ta=generator.randrange(2),
              ma=generator.randrange(2), vl=vl, vstart=vstart,
              amount=generator.randrange(64))


def canonical_registers(op):
    if op.opcode in (ZIP, UNZIP, LOAD, STORE):
        return Op(**{**op.__dict__, "vs1": 0, "vd": 8, "vt": 16})
    return Op(**{**op.__dict__, "vs1": 1, "vs2": 2, "vd": 3})


# GATHER CORRECTNESS

def random_state(generator):
    state = Vpu()
    for register in state.registers:
        register[:] = generator.randbytes(REGISTER_BYTES)
    state.mask[:] = bytes(byte & 1 for byte in generator.randbytes(len(state.mask)))
    return state


def compare_with_model(passes, ops, state, memory=b"", load_beats=None, scalar=0):
    """Run the tables on data and the model on the same state."""
    findings = simulate(passes, state, memory)
    model = state.copy()
    model.agnostic_mode = "result"
    results = [model.execute(op, scalar=scalar, load_beats=load_beats) for op in ops]
    failures = []
    for register in range(REGISTERS):
        for byte in range(REGISTER_BYTES):
            if findings.registers[register][byte] != model.registers[register][byte]:
                row, lane, offset = byte_location(byte)
                failures.append("v%d byte %d (row %d lane %d) is %d, the model gives %d"
                                % (register, byte, row, lane,
                                   findings.registers[register][byte],
                                   model.registers[register][byte]))
                break
    for result, op in zip(results, ops):
        if result.store_beats is not None:
            total = op.vl * op.nf * op.width
            if b"".join(findings.store_rows)[:total] != b"".join(result.store_beats)[:total]:
                failures.append("store data differs from the model")
        if result.scalar is not None and findings.scalar != result.scalar:
            failures.append("scalar result %s, the model gives %d" % (findings.scalar,
                                                                      result.scalar))
    if bytes(findings.mask) != bytes(model.mask):
        failures.append("mask buffers differ from the model")
    return failures, findings


def gather_failures(passes, ops, seed, memory=b"", load_beats=None):
    generator = random.Random(seed)
    state = random_state(generator)
    failures, findings = compare_with_model(passes, ops, state, memory, load_beats)
    return failures + findings.delivery + findings.old + findings.collector


def gather_vls(eew):
    elements = REGISTER_BYTES >> eew
    per_row = ROW_BYTES >> eew
    vls = {1, per_row - 1, 2 * per_row + 3}
    if eew == 3:
        vls |= {elements - 1, elements}
    return sorted(vls)


def check_gather():
    report = Report("gather")
    seed = 0
    for nf in range(1, 9):
        for eew in range(4):
            for vl in gather_vls(eew):
                variants = [Op(UNZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl),
                            Op(UNZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, vm=0, ma=0),
                            Op(UNZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, ta=0),
                            Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl),
                            Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, ta=0),
                            Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, vm=0, ma=0)]
                if nf in (2, 3, 8):
                    variants += [Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, vm=0),
                                 Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, vm=0, ta=0)]
                if vl in (1, 2 * (ROW_BYTES >> eew) + 3):
                    variants += [Op(LOAD, eew=eew, vd=16, vt=0, nf=nf, vl=vl, vm=0, ma=0),
                                 Op(STORE, eew=eew, vs1=16, vt=0, nf=nf, vl=vl)]
                for op in variants:
                    seed += 1
                    memory, beats = load_data(op, seed)
                    passes = place_alone(op)
                    failures = gather_failures(passes, [op], seed, memory, beats)
                    report.count("%s cases" % op.name)
                    for text in failures[:3]:
                        report.fail("%s: %s" % (op.describe(), text))
                    if op.opcode == STORE:
                        state = random_state(random.Random(seed))
                        before = [bytes(state.registers[op.vs1 + f]) for f in range(nf)]
                        state.execute(op)
                        if before != [bytes(state.registers[op.vs1 + f]) for f in range(nf)]:
                            report.fail("%s: the model changes a source register" % op.describe())
    return report


def load_data(op, seed):
    if op.opcode != LOAD:
        return b"", None
    total = op.vl * op.nf * op.width
    count = -(-total // 32)
    generator = random.Random(seed * 31 + 5)
    memory = generator.randbytes(32 * count)
    return memory, [memory[32 * k:32 * k + 32] for k in range(count)]


# ORDER

def order_failures(passes):
    findings = simulate(passes)
    return findings.order + findings.old


def dependent_pairs():
    """Producer and consumer pairs that share a register."""
    pairs = []
    for eew, vl in ((3, 1), (3, 8), (3, 9), (3, 40), (3, 100), (3, 128), (0, 1000), (2, 77)):
        producers = [Op(MOVE, eew=eew, vd=8, vs1=1, vl=vl),
                     Op(ALU_VV, eew=eew, vd=8, vs1=1, vs2=2, vl=vl),
                     Op(ALU_VX, eew=eew, vd=8, vs1=1, vl=vl, vm=0, ma=0),
                     Op(ALU_VV, eew=eew, vd=8, vs1=1, vs2=2, vl=vl, ta=0),
                     Op(SPLAT, eew=eew, vd=8, vl=vl),
                     Op(ROTATE, eew=eew, vd=8, vs1=1, vl=vl, amount=3),
                     Op(UNZIP, eew=eew, vd=8, vs1=24, nf=3, vl=vl),
                     Op(ZIP, eew=eew, vd=8, vs1=24, nf=2, vl=vl, ta=0),
                     Op(LOAD, eew=eew, vd=8, vt=24, nf=1, vl=vl),
                     Op(LOAD, eew=eew, vd=8, vt=24, nf=3, vl=vl, vm=0, ma=0)]
        consumers = [Op(MOVE, eew=eew, vd=12, vs1=8, vl=vl),
                     Op(MOVE, eew=eew, vd=1, vs1=8, vl=vl),
                     Op(ALU_VV, eew=eew, vd=12, vs1=3, vs2=8, vl=vl),
                     Op(ALU_VV, eew=eew, vd=1, vs1=8, vs2=2, vl=vl, vm=0, ma=0),
                     Op(MOVE, eew=eew, vd=8, vs1=4, vl=vl, ta=0),
                     Op(ZIP, eew=eew, vd=16, vs1=8, nf=2, vl=vl),
                     Op(UNZIP, eew=eew, vd=16, vs1=8, nf=2, vl=vl, ta=0),
                     Op(STORE, eew=eew, vs1=8, vt=16, nf=1, vl=vl),
                     Op(STORE, eew=eew, vs1=8, vt=16, nf=3, vl=vl),
                     Op(MSET, eew=eew, vs1=8, vl=vl),
                     Op(MVXS, eew=eew, vs1=8)]
        for producer in producers:
            for consumer in consumers:
                if not illegal_reason(producer) and not illegal_reason(consumer):
                    pairs.append((producer, consumer))
    return pairs


def check_order():
    report = Report("order")

    # each operation on its own
    for op in op_sequences():
        passes = place_alone(op)
        report.count("LOAD and STORE sequences")
        for text in order_failures(passes):
            report.fail("%s: %s" % (describe_passes(passes), text))
        if op.opcode == STORE:
            group = set(range(op.vs1, op.vs1 + op.nf))
            for placed in passes:
                if placed.registers_written() & group:
                    report.fail("%s writes its own source group" % describe_passes(passes))
        if op.opcode == LOAD and op.vm == 0:
            report.count("masked LOAD sequences")

    # dependent and reusing pairs
    generator = random.Random(11)
    for producer, consumer in dependent_pairs():
        timeline = Timeline()
        timeline.place_op(producer)
        timeline.place_op(consumer)
        report.count("operation pairs")
        failures = order_failures(timeline.passes)
        if generator.random() < 0.25:
            state = random_state(generator)
            memory, beats = load_data(producer, generator.randrange(1000))
            data_failures, _ = compare_with_model(timeline.passes, [producer, consumer], state,
                                                  memory, beats)
            failures += data_failures
            report.count("operation pairs with data")
        for text in failures[:3]:
            report.fail("%s: %s" % (describe_passes(timeline.passes), text))

    # mask set right behind a masked operation
    for rows in (1, 2, 16):
        timeline = Timeline()
        timeline.place_op(Op(MOVE, eew=3, vd=8, vs1=1, vl=8 * rows, vm=0, ma=0))
        timeline.place_op(Op(MSET, eew=3, vs1=20, vl=8 * rows))
        report.count("MSET after a masked operation")
        for text in order_failures(timeline.passes)[:2]:
            report.fail("%s: %s" % (describe_passes(timeline.passes), text))

    # six-cycle dependent start
    for eew, rows in ((3, count) for count in range(1, 17)):
        vl = rows * 8
        timeline = Timeline()
        first = timeline.place_op(Op(MOVE, eew=eew, vd=8, vs1=1, vl=vl))[0]
        second = timeline.place_op(Op(MOVE, eew=eew, vd=12, vs1=8, vl=vl))[0]
        report.count("dependent moves")
        distance = second.start - first.start
        expected = max(6, rows + rows % 2)
        if distance != expected:
            report.fail("MOVE of %d rows then a dependent MOVE: first reads %d cycles apart, "
                        "expected %d" % (rows, distance, expected))
        for text in order_failures(timeline.passes):
            report.fail("dependent MOVE of %d rows: %s" % (rows, text))
        if rows <= 6:
            report.count("dependents at the 6-cycle bound")

    # masked ZIP right behind the MSET that makes its mask
    for nf in (2, 3, 8):
        for eew, vl in ((0, 1), (1, 70), (3, 128)):
            mset = Op(MSET, eew=eew, vs1=30, vl=vl)
            zip_op = Op(ZIP, eew=eew, vd=16, vs1=0, nf=nf, vl=vl, vm=0, ma=nf % 2)
            timeline = Timeline()
            timeline.place_op(mset)
            timeline.place_op(zip_op)
            report.count("masked ZIP after MSET")
            generator = random.Random(nf * 8 + eew)
            failures, findings = compare_with_model(timeline.passes, [mset, zip_op],
                                                    random_state(generator))
            for text in (findings.order + failures + findings.delivery)[:3]:
                report.fail("%s: %s" % (describe_passes(timeline.passes), text))

    # masked gathers keep their old elements
    for nf in range(2, 9):
        for op in (Op(UNZIP, eew=1, vd=16, vs1=0, nf=nf, vl=70, vm=0, ma=0),
                   Op(LOAD, eew=1, vd=16, vt=0, nf=nf, vl=70, vm=0, ma=0),
                   Op(ZIP, eew=1, vd=16, vs1=0, nf=nf, vl=70, vm=0)):
            passes = place_alone(op)
            report.count("masked gathers")
            for placed in passes:
                sources = {read.reg for _, _, read in placed.reads() if read.port == "A"}
                if placed.kind in ("unzip", "zip") and sources & placed.registers_written():
                    report.fail("%s reads the group that it writes" % describe_passes([placed]))
            memory, beats = load_data(op, nf)
            failures, findings = compare_with_model(passes, [op], random_state(random.Random(nf)),
                                                    memory, beats)
            for text in failures + findings.old:
                report.fail("%s: %s" % (op.describe(), text))
    return report


# COLLECTORS

def collector_failures(passes, entries=1):
    findings = simulate(passes, entries=entries)
    return findings.collector + findings.old


def check_collectors():
    report = Report("collectors")
    grouped = defaultdict(list)
    specs = straight_specs()
    specs += [spec for spec in gather_specs()
              if spec.op.nf in (1, 3, 8) and spec.op.vl <= 3 * spec.op.per_row]
    vx = []
    for last in range(ROWS):
        for first in range(last + 1):
            vx.append(PassSpec("class2old", Op(ALU_VX, eew=3, vd=9, vs1=1, vl=8 * last + 8,
                                               vstart=8 * first + 1),
                               tuple(range(first, last + 1)), 1, 9, label="ALU_VX old"))
            vx.append(PassSpec("class2old", Op(ROTATE, eew=3, vd=9, vs1=1, vl=8 * last + 8,
                                               vstart=8 * first + 1, amount=3),
                               tuple(range(first, last + 1)), 1, 9, label="ROTATE old"))
    for spec in specs + vx:
        placed = realize(spec)[0]
        for entries in (1, 2, 3, 4) if spec.rows else (1,):
            report.count("%s tables" % spec.kind)
            for text in collector_failures([placed], entries):
                message = re.sub(r"\d+", "N", text.split(": ", 1)[1])
                grouped[(spec.label, message)].append("%d entries, %s" % (entries, text))
    for key, texts in grouped.items():
        report.fail("%s (%d cases like it)" % (texts[0], len(texts)))
    return report


# RATES

def pass_rate(placed):
    beats = [offset for offset, cycle in enumerate(placed.cycles) if cycle.beat]
    if not beats:
        return None, 0
    busy = beats[-1] - beats[0] + 1
    return len(beats) / busy, len(beats)


def enabled_bytes(placed):
    total = 0
    op = placed.op
    for cycle in placed.cycles:
        for lane, step in enumerate(cycle.lanes):
            fire = step.fire
            if fire is None:
                continue
            if fire.mode == "unzip":
                total += len(unzip_map(op.width, op.nf, fire.field, fire.slice, fire.lane))
            elif fire.mode in ("zip", "masked_zip"):
                total += len(zip_map(op.width, op.nf, fire.field, fire.slice, lane))
            elif fire.mode != "mset":
                total += SLICE_BYTES
    return total


def rate_failures(placed):
    failures = []
    rate, beats = pass_rate(placed)
    paced = placed.kind == "drain" and placed.op.nf > 1
    if paced:
        offsets = [offset for offset, cycle in enumerate(placed.cycles) if cycle.beat]
        if offsets != [4 * (index // 2) + index % 2 for index in range(len(offsets))]:
            failures.append("%s: paced drain beats at offsets %s, not two rows every four cycles"
                            % (describe_passes([placed]), offsets[:8]))
    elif placed.kind in ("class1", "drain", "splat", "unzip", "zip") and rate is not None and rate != 1:
        failures.append("%s: %d beats over %d busy cycles, %.0f bits a cycle"
                        % (describe_passes([placed]), beats, round(beats / rate),
                           512 * rate))
    if placed.kind in ("unzip", "zip") and beats:
        fraction = enabled_bytes(placed) / (ROW_BYTES * beats)
        if fraction > placed.op.nf / 8 + 1e-9:
            failures.append("%s carries %.3f of its beat bytes, above nf/8"
                            % (describe_passes([placed]), fraction))
    return failures


def check_rates():
    report = Report("rates")
    lowest = {}
    for spec in straight_specs() + gather_specs():
        for placed in realize(spec):
            report.count("passes")
            for text in rate_failures(placed):
                report.fail(text)
            rate, beats = pass_rate(placed)
            if rate is not None:
                lowest[spec.kind] = min(lowest.get(spec.kind, 1), rate)
    for kind, rate in sorted(lowest.items()):
        report.notes.append("%-9s lowest shifter rate %4.0f bits a cycle" % (kind, 512 * rate))
    for nf in range(1, 9):
        line = []
        for kind, opcode in (("unzip", UNZIP), ("zip", ZIP)):
            op = Op(opcode, eew=0, vd=16, vs1=0, nf=nf, vl=1024)
            placed = build(PassSpec(kind, op, source=0, destination=16, label=kind), 0)
            _, beats = pass_rate(placed)
            useful = nf * REGISTER_BYTES
            line.append("%s %.4f useful, %.4f enabled" % (kind, useful / (ROW_BYTES * beats),
                                                          enabled_bytes(placed) /
                                                          (ROW_BYTES * beats)))
        report.notes.append("nf %d at full vl: %s" % (nf, ", ".join(line)))
    return report


def check_block():
    report = Report("block")
    counts = {}
    for text in blockplan.check_all(log=report.notes.append, counts=counts):
        report.fail(text)
    for name, value in counts.items():
        report.count(name, value)
    bad = Path(__file__).resolve().parent.parent / "tests" / "cases" / "blockplan"
    paths = sorted(bad.glob("*.json"))
    if not paths:
        report.fail("no bad plans in %s" % bad)
    for path in paths:
        case = json.loads(path.read_text())
        run = blockplan.check_passes(case["passes"], seeds=(1,))
        if not any(text.startswith(case["check"] + ":") for text in run.failures):
            report.fail("bad plan %s is not rejected by %s" % (path.name, case["check"]))
    report.count("bad plans rejected", len(paths))
    return report


CHECKS = {
    "map": check_map,
    "bank": check_bank_rule,
    "gather": check_gather,
    "order": check_order,
    "collectors": check_collectors,
    "rates": check_rates,
    "block": check_block,
}


# BAD CASES

def load_case(path):
    case = json.loads(Path(path).read_text())
    passes = [pass_from_json(item) for item in case.get("passes", [])]
    for placed, item in zip(passes, case.get("passes", [])):
        placed.scalar = item.get("scalar", 0)
    return case, passes


def reject(case, passes):
    check = case["check"]
    if check == "map":
        bank_map = {(register, row): (pair, address)
                    for register, row, pair, address in case["map"]}
        return map_failures(bank_map)
    if check == "bank":
        return ["lane %d cycle %d: %s" % item for item in bank_failures(passes)]
    if check == "gather":
        ops = [Op(**item) for item in case["ops"]]
        return gather_failures(passes, ops, case.get("seed", 1))
    if check == "order":
        return order_failures(passes)
    if check == "collectors":
        return collector_failures(passes, case.get("entries", 1))
    if check == "rates":
        failures = []
        for placed in passes:
            failures += rate_failures(placed)
        return failures
    raise ValueError("unknown check %r" % check)
