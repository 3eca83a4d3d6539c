from collections import defaultdict
from dataclasses import dataclass, field
from functools import lru_cache

from tables import BANK_WRITE_DELAY, FIRE_DELAY, MERGE_DELAY
from vpu_model import LANES, ROW_BYTES, SLICE_BYTES, ZIP, alu, mask_index, to_signed


# BANK RULE

def bank_lane(reads, arrivals):
    """Self-timed bank write register of one lane.

    reads maps a cycle to the pairs read in it. arrivals lists
    (cycle, pair, key) in cycle order, the cycle being the one in which the
    row sits in the bank write register for the first time. Returns the
    rule breaks as (cycle, text) and the write cycle of every arrival.
    """
    failures = []
    for cycle in sorted(reads):
        pairs = reads[cycle]
        if len(pairs) > 1:
            failures.append((cycle, "%d reads in one cycle" % len(pairs)))
        for pair in pairs:
            if pair != cycle % 2:
                failures.append((cycle, "read of pair %d in a cycle of parity %d"
                                 % (pair, cycle % 2)))
    written = {}
    busy = None
    previous = None
    for arrival, pair, key in arrivals:
        if arrival == previous:
            failures.append((arrival, "two commits arrive in one cycle"))
        elif busy is not None and arrival <= busy:
            failures.append((arrival, "commit arrives while a write is held"))
        cycle = arrival
        while pair in reads.get(cycle, ()):
            cycle += 1
        if cycle - arrival > 1:
            failures.append((arrival, "write held %d cycles" % (cycle - arrival)))
        written[key] = cycle
        busy = cycle
        previous = arrival
    return failures, written


def bank_events(passes):
    """Per-lane reads and bank write register arrivals of placed passes."""
    reads = [defaultdict(list) for _ in range(LANES)]
    arrivals = [[] for _ in range(LANES)]
    for index, placed in enumerate(passes):
        for offset, cycle in enumerate(placed.cycles):
            now = placed.start + offset
            for lane, step in enumerate(cycle.lanes):
                if step.read:
                    reads[lane][now].append(step.read.row & 1)
                if step.write and step.write.commit:
                    arrivals[lane].append((now + BANK_WRITE_DELAY, step.write.row & 1,
                                           (index, offset)))
    for lane in range(LANES):
        arrivals[lane].sort()
    return reads, arrivals


# SHUFFLE DESCRIPTORS

@lru_cache(maxsize=None)
def unzip_map(width, nf, f, source_slice, lane):
    per_slice = SLICE_BYTES // width
    pairs = []
    for d in range(SLICE_BYTES):
        e, b = divmod(d, width)
        m = (lane * per_slice + e) * nf + f
        if m // per_slice == source_slice:
            pairs.append((d, (m % per_slice) * width + b))
    return tuple(pairs)


@lru_cache(maxsize=None)
def zip_map(width, nf, f, t, x):
    per_slice = SLICE_BYTES // width
    pairs = []
    for d in range(SLICE_BYTES):
        e, b = divmod(d, width)
        n = t * per_slice + e
        i = n // nf
        if n % nf == f and x * per_slice <= i < (x + 1) * per_slice:
            pairs.append((d, (i - x * per_slice) * width + b))
    return tuple(pairs)


ALL_BYTES = tuple((d, d) for d in range(SLICE_BYTES))


# LANE SIMULATION

@dataclass
class Findings:
    bank: list = field(default_factory=list)
    order: list = field(default_factory=list)
    collector: list = field(default_factory=list)
    old: list = field(default_factory=list)
    delivery: list = field(default_factory=list)
    registers: list = None
    mask: bytearray = None
    store_rows: list = field(default_factory=list)
    scalar: int = None

    def all(self):
        return self.bank + self.order + self.collector + self.old + self.delivery


def where(placed, now, lane):
    return "%s (%s) lane %d cycle %d" % (placed.label, placed.op.describe(), lane, now)


def simulate(passes, state=None, memory=b"", entries=1):
    """Run placed tables cycle by cycle in the four lanes.

    With a state (a Vpu), slices carry data and the final registers, mask,
    store rows and scalar are returned. Without one only versions move, which
    is enough for the bank, order, collector and delivery findings.
    """
    result = Findings()
    data = state is not None
    registers = [bytearray(register) for register in state.registers] if data else None
    mask = bytearray(state.mask) if data else None

    # expected versions in issue order
    current = {}
    expected_read = {}
    for index, placed in enumerate(passes):
        for offset, cycle in enumerate(placed.cycles):
            for lane, step in enumerate(cycle.lanes):
                if step.read:
                    key = (lane, step.read.reg, step.read.row)
                    expected_read[(index, offset, lane)] = current.get(key)
        for offset, cycle in enumerate(placed.cycles):
            for lane, step in enumerate(cycle.lanes):
                if step.write and step.write.commit:
                    current[(lane, step.write.reg, step.write.row)] = (index, offset)

    # mask rows each MSET writes, for the merges that follow it
    mask_writers = []
    for index, placed in enumerate(passes):
        rows = {(lane, step.fire.row) for cycle in placed.cycles
                for lane, step in enumerate(cycle.lanes) if step.fire and step.fire.mode == "mset"}
        if rows:
            mask_writers.append((index, rows))
    mask_version = {}

    # bank write register timing
    reads, arrivals = bank_events(passes)
    write_cycle = [None] * LANES
    holding = [defaultdict(list) for _ in range(LANES)]
    for lane in range(LANES):
        failures, write_cycle[lane] = bank_lane(reads[lane], arrivals[lane])
        for cycle, text in failures:
            result.bank.append("lane %d cycle %d: %s" % (lane, cycle, text))
        for arrival, pair, key in arrivals[lane]:
            for cycle in range(arrival, write_cycle[lane][key] + 1):
                holding[lane][cycle].append(key)

    # events by cycle
    events = defaultdict(list)
    for index, placed in enumerate(passes):
        for offset, cycle in enumerate(placed.cycles):
            now = placed.start + offset
            events[now].append(("read", index, offset))
            events[now + FIRE_DELAY].append(("fire", index, offset))
            events[now + MERGE_DELAY].append(("merge", index, offset))
    for lane in range(LANES):
        for key, cycle in write_cycle[lane].items():
            events[cycle].append(("bank", lane, key))

    bank = {}
    pending = {}                        # commit key and lane -> (reg, row, version, bytes)
    collectors = {}
    shifted = {}
    old_pipe = {}
    accumulators = [None] * LANES
    counts = [None] * LANES
    stage_order = {"read": 0, "fire": 1, "load": 2, "merge": 3, "bank": 4}

    def bank_value(lane, register, row):
        if (lane, register, row) in bank:
            return bank[(lane, register, row)]
        if data:
            start = row * ROW_BYTES + lane * SLICE_BYTES
            return (None, bytes(registers[register][start:start + SLICE_BYTES]))
        return (None, None)

    now = min(events) if events else 0
    last = max(events) + 2 if events else -1
    while now <= last:
        items = sorted(events.pop(now, ()), key=lambda item: stage_order[item[0]])
        fired = {}
        mask_writes = []
        for kind, first, second in items:
            if kind == "read":
                index, offset = first, second
                placed = passes[index]
                for lane, step in enumerate(placed.cycles[offset].lanes):
                    if not step.read:
                        continue
                    read = step.read
                    value = None
                    for key in holding[lane].get(now + 1, ()):
                        register, row, version, content = pending.get((key, lane), (None,) * 4)
                        if (register, row) == (read.reg, read.row):
                            value = (version, content)
                    if value is None:
                        value = bank_value(lane, read.reg, read.row)
                    wanted = expected_read[(index, offset, lane)]
                    if value[0] != wanted:
                        result.order.append("%s: read of v%d row %d sees %s, issue order needs %s"
                                            % (where(placed, now, lane), read.reg, read.row,
                                               describe_version(passes, value[0]),
                                               describe_version(passes, wanted)))
                    events[now + 1].append(("load", lane, (read.port, read.row % entries,
                                                           (read.reg, read.row, value[1]))))
            elif kind == "fire":
                index, offset = first, second
                placed = passes[index]
                for lane, step in enumerate(placed.cycles[offset].lanes):
                    if step.fire and step.fire.mode == "masked_zip":
                        check_mask_read(passes, index, lane, step.fire.row, now - 1,
                                        mask_writers, mask_version, result)
                fired[(index, offset)] = fire_beat(placed, index, offset, now, collectors,
                                                   entries, old_pipe, data, result, mask)
            elif kind == "load":
                port, entry, value = second
                collectors[(first, port, entry)] = value
            elif kind == "merge":
                index, offset = first, second
                placed = passes[index]
                # a masked ZIP merge does not read the mask buffer
                if placed.op.vm == 0 and placed.op.opcode != ZIP:
                    for lane, step in enumerate(placed.cycles[offset].lanes):
                        if not (step.write and step.write.commit):
                            continue
                        key = (lane, step.write.row)
                        wanted = max((writer for writer, rows in mask_writers
                                      if writer < index and key in rows), default=None)
                        seen = mask_version.get(key, (None, None))
                        if seen[0] != wanted:
                            result.order.append(
                                "%s: merge of v%d row %d at cycle %d uses mask row %d as set "
                                "by %s, issue order needs %s" % (
                                    where(placed, now - MERGE_DELAY, lane), step.write.reg,
                                    step.write.row, now, step.write.row,
                                    "no MSET" if seen[0] is None else
                                    "the %s beat at cycle %d (mask write at %d)" % (
                                        passes[seen[0]].label, seen[1], seen[1] + MERGE_DELAY),
                                    "no MSET" if wanted is None else passes[wanted].label))
                merge_beat(passes, index, offset, now, shifted.pop((index, offset), None),
                           old_pipe, accumulators, counts, pending, memory, mask, data, result)
                mask_writes.append((index, offset))
            elif kind == "bank":
                lane, key = first, second
                register, row, version, content = pending[(key, lane)]
                bank[(lane, register, row)] = (version, content)
        # mask sets reach the mask buffer at the end of C6, after every merge of the cycle
        for index, offset in mask_writes:
            for lane, step in enumerate(passes[index].cycles[offset].lanes):
                if step.fire and step.fire.mode == "mset":
                    flags = old_pipe.pop((index, offset, lane), None)
                    mask_version[(lane, step.fire.row)] = (index, now - MERGE_DELAY)
                    if flags is not None:
                        for position, bit in flags:
                            mask[position] = bit
        for (index, offset), outputs in fired.items():
            placed = passes[index]
            cycle = placed.cycles[offset]
            if cycle.rotate is None:
                continue
            row_bytes = bytearray(ROW_BYTES)
            row_enables = [False] * ROW_BYTES
            for lane, (content, enables) in enumerate(outputs):
                for d in range(SLICE_BYTES):
                    target = (lane * SLICE_BYTES + d + cycle.rotate) % ROW_BYTES
                    if enables[d]:
                        row_enables[target] = True
                        if content is not None:
                            row_bytes[target] = content[d]
            shifted[(index, offset)] = (row_bytes, row_enables)
            if cycle.capture is not None:
                result.store_rows.append(bytes(row_bytes))
            if cycle.scalar and data:
                width = placed.op.width
                value = int.from_bytes(row_bytes[:width], "little")
                result.scalar = to_signed(value, width) & ((1 << 64) - 1)
        now += 1

    if data:
        for (lane, register, row), (version, content) in bank.items():
            start = row * ROW_BYTES + lane * SLICE_BYTES
            registers[register][start:start + SLICE_BYTES] = content
        result.registers = registers
        result.mask = mask

    for key, version in current.items():
        lane, register, row = key
        final = bank.get(key, (None,))[0]
        if final != version:
            result.order.append("lane %d v%d row %d ends with %s, issue order needs %s"
                                % (lane, register, row, describe_version(passes, final),
                                   describe_version(passes, version)))
    return result


def check_mask_read(passes, index, lane, row, now, mask_writers, mask_version, result):
    """The source lane of a masked ZIP reads its mask row in C2, at cycle now."""
    placed = passes[index]
    key = (lane, row)
    wanted = max((writer for writer, rows in mask_writers if writer < index and key in rows),
                 default=None)
    seen = mask_version.get(key, (None, None))
    beat = now - FIRE_DELAY + 1
    if seen[0] is not None and seen[1] + MERGE_DELAY >= now:
        result.order.append("%s: masked zip fire reads mask row %d in C2 at cycle %d, before "
                            "the %s write at the end of cycle %d"
                            % (where(placed, beat, lane), row, now, passes[seen[0]].label,
                               seen[1] + MERGE_DELAY))
    elif seen[0] != wanted:
        result.order.append("%s: masked zip fire reads mask row %d as set by %s, issue order "
                            "needs %s" % (where(placed, beat, lane), row,
                                          "no MSET" if seen[0] is None else passes[seen[0]].label,
                                          "no MSET" if wanted is None else passes[wanted].label))


def describe_version(passes, version):
    if version is None:
        return "the value before these passes"
    index, offset = version
    placed = passes[index]
    return "the commit of %s at cycle %d" % (placed.label, placed.start + offset)


def fire_beat(placed, index, offset, now, collectors, entries, old_pipe, data, result,
              mask=None):
    beat = now - FIRE_DELAY
    op = placed.op
    width = op.width
    outputs = []
    for lane, step in enumerate(placed.cycles[offset].lanes):
        if step.old_take:
            register, row = step.old_take
            held = collectors.get((lane, "C", row % entries))
            if held is None or held[:2] != (register, row):
                result.old.append("%s: old row v%d row %d is not in port C (holds %s)"
                                  % (where(placed, beat, lane), register, row,
                                     "nothing" if held is None else "v%d row %d" % held[:2]))
                old_pipe[(index, offset, lane)] = (register, row, None)
            else:
                old_pipe[(index, offset, lane)] = held
        fire = step.fire
        if fire is None:
            outputs.append((None, [False] * SLICE_BYTES))
            continue
        if fire.first not in (None, "A", "B", "C") or fire.second not in (None, "B", "scalar"):
            result.collector.append("%s: %s fire needs first operand from %s and second from "
                                    "%s, which the fire controls cannot select"
                                    % (where(placed, beat, lane), fire.mode, fire.first,
                                       fire.second))
        operands = {}
        for port, register, row in fire.operands:
            held = collectors.get((lane, port, row % entries))
            if held is None or held[:2] != (register, row):
                result.collector.append("%s: port %s entry %d holds %s, fire needs v%d row %d"
                                        % (where(placed, beat, lane), port, row % entries,
                                           "nothing" if held is None else "v%d row %d" % held[:2],
                                           register, row))
                operands[port] = None
            else:
                operands[port] = held[2]
        if fire.mode in ("unzip", "zip", "masked_zip"):
            if fire.mode == "unzip":
                pairs = unzip_map(width, op.nf, fire.field, fire.slice, fire.lane)
            else:
                pairs = zip_map(width, op.nf, fire.field, fire.slice, lane)
            if fire.mode == "masked_zip" and data:
                # source element i sits at the position of the mask bit of segment i
                base = fire.row * op.per_row + lane * op.per_slice
                pairs = tuple((d, s) for d, s in pairs
                              if mask[mask_index(base + s // width, width)])
        elif fire.mode == "mset":
            # the flags ride the old-destination pipe to the merge stage
            pairs = ()
            source = operands.get(fire.first)
            if data and source is not None:
                flags = []
                for p in range(op.per_slice):
                    i = fire.row * op.per_row + lane * op.per_slice + p
                    value = int.from_bytes(source[p * width:(p + 1) * width], "little")
                    flags.append((mask_index(i, width), int(value != 0)))
                old_pipe[(index, offset, lane)] = flags
        else:
            pairs = ALL_BYTES
        enables = [False] * SLICE_BYTES
        for d, _ in pairs:
            enables[d] = True
        content = None
        if data:
            content = bytearray(SLICE_BYTES)
            if fire.mode in ("unzip", "zip", "masked_zip", "pass"):
                source = operands.get(fire.first)
                if source is not None:
                    for d, s in pairs:
                        content[d] = source[s]
            elif fire.mode == "alu":
                first = operands.get(fire.first) if fire.first else None
                if fire.second == "scalar":
                    second_value = placed.scalar & ((1 << (8 * width)) - 1)
                    second = None
                else:
                    second = operands.get(fire.second)
                for e in range(SLICE_BYTES // width):
                    a = int.from_bytes(first[e * width:(e + 1) * width], "little") \
                        if first is not None else 0
                    if second is not None:
                        b = int.from_bytes(second[e * width:(e + 1) * width], "little")
                    else:
                        b = second_value if fire.second == "scalar" else 0
                    value = alu(fire.func, a, b, width)
                    content[e * width:(e + 1) * width] = value.to_bytes(width, "little")
        outputs.append((content, enables))
    return outputs


def merge_beat(passes, index, offset, now, shifted, old_pipe, accumulators, counts, pending,
               memory, mask, data, result):
    placed = passes[index]
    op = placed.op
    width = op.width
    per_row = op.per_row
    per_slice = op.per_slice
    for lane, step in enumerate(placed.cycles[offset].lanes):
        write = step.write
        if write is None:
            continue
        if step.fill is not None:
            incoming = bytes(memory[step.fill:step.fill + SLICE_BYTES]).ljust(SLICE_BYTES, b"\0")
            enables = [True] * SLICE_BYTES
        elif shifted is not None:
            row_bytes, row_enables = shifted
            start = lane * SLICE_BYTES
            incoming = row_bytes[start:start + SLICE_BYTES]
            enables = row_enables[start:start + SLICE_BYTES]
        else:
            incoming, enables = bytes(SLICE_BYTES), [False] * SLICE_BYTES
        if write.first or accumulators[lane] is None:
            accumulators[lane] = bytearray(SLICE_BYTES)
            counts[lane] = [0] * SLICE_BYTES
        accumulator = accumulators[lane]
        for d in range(SLICE_BYTES):
            if enables[d]:
                accumulator[d] = incoming[d]
                counts[lane][d] += 1
        if not write.commit:
            continue
        old = old_pipe.pop((index, offset, lane), None)
        if write.old and (old is None or old[:2] != (write.reg, write.row)):
            result.old.append("%s: commit of v%d row %d keeps old elements but the lane took %s"
                              % (where(placed, now - MERGE_DELAY, lane), write.reg, write.row,
                                 "no old row" if old is None else "v%d row %d" % old[:2]))
        final = bytearray(accumulator)
        masked_zip = op.opcode == ZIP and op.vm == 0
        for p in range(per_slice):
            i = write.row * per_row + lane * per_slice + p
            in_range = write.low <= i < write.high
            mask_set = True
            if masked_zip:
                # the body follows the bit of segment n / nf, with n the group element
                n = (write.reg - op.vd) * op.elements + i
                mask_set = mask[mask_index(n // op.nf, width)] if data else True
            elif write.masked or op.vm == 0:
                mask_set = mask[mask_index(i, width)] if data else True
            active = in_range and (mask_set or not write.masked)
            body = in_range and mask_set
            span = range(p * width, (p + 1) * width)
            for d in span:
                if counts[lane][d] > 1 or (body and counts[lane][d] != 1):
                    result.delivery.append("%s: v%d row %d byte %d delivered %d times"
                                           % (where(placed, now - MERGE_DELAY, lane), write.reg,
                                              write.row, d, counts[lane][d]))
            if not write.old or old is None or old[2] is None:
                continue
            for d in span:
                if not active or counts[lane][d] == 0:
                    final[d] = old[2][d]
        pending[((index, offset), lane)] = (write.reg, write.row, (index, offset),
                                            bytes(final) if data else None)
        accumulators[lane] = None
