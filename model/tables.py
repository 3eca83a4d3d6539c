from dataclasses import dataclass, field, fields, asdict

from vpu_model import (ALU_VV, ALU_VX, LANES, LOAD, MOVE, MSET, MVXS, ROTATE, ROW_BYTES,
                       ROWS, SLICE_BYTES, SPLAT, STORE, UNZIP, ZIP, Op, keeps_old,
                       needs_old, row_range)

# Offsets from a beat's C1 (its table cycle) to the later stages.
FIRE_DELAY = 2
MERGE_DELAY = 5
WRITE_REGISTER_DELAY = 6
BANK_WRITE_DELAY = 7

STAGING_BEATS = 64

STRAIGHT_KINDS = ("class1", "splat", "mset", "mvxs", "drain", "class2", "class2old", "class3")


# TABLE ENTRIES

@dataclass(frozen=True, slots=True)
class Read:
    reg: int
    row: int
    port: str


@dataclass(frozen=True, slots=True)
class Fire:
    mode: str                           # pass, alu, unzip, zip, masked_zip, mset
    row: int
    first: str = None                   # A, B or C
    second: str = None                  # B or scalar
    func: int = 0
    field: int = 0
    slice: int = 0
    lane: int = 0
    operands: tuple = ()                # (port, reg, row) the entries must hold


@dataclass(frozen=True, slots=True)
class Write:
    reg: int
    row: int
    first: bool
    commit: bool
    old: bool
    low: int
    high: int
    masked: bool


@dataclass(slots=True)
class LaneStep:
    read: Read = None
    fire: Fire = None
    old_take: tuple = None              # (reg, row) of the port C entry
    write: Write = None
    fill: int = None                    # memory byte of a load slice


@dataclass(slots=True)
class Cycle:
    lanes: list
    rotate: int = None                  # bytes, None when nothing moves
    beat: bool = False                  # counted in SHF_BEATS
    capture: int = None                 # store staging entry
    scalar: bool = False                # strip takes element 0 under lane 0


@dataclass(slots=True)
class Pass:
    kind: str
    label: str
    op: Op
    start: int
    cycles: list
    parity: int = None                  # required parity of the first cycle
    trailer: int = 0
    scalar: int = 0

    @property
    def end(self):
        return self.start + len(self.cycles)

    def reads(self):
        for index, cycle in enumerate(self.cycles):
            for lane, step in enumerate(cycle.lanes):
                if step.read:
                    yield self.start + index, lane, step.read

    def writes(self):
        for index, cycle in enumerate(self.cycles):
            for lane, step in enumerate(cycle.lanes):
                if step.write and step.write.commit:
                    yield self.start + index, lane, step.write

    def registers_read(self):
        return {read.reg for _, _, read in self.reads()}

    def registers_written(self):
        return {write.reg for _, _, write in self.writes()}


def empty_cycle():
    return Cycle([LaneStep(), LaneStep(), LaneStep(), LaneStep()])


# PASS SPECIFICATIONS

@dataclass(frozen=True, slots=True)
class PassSpec:
    kind: str
    op: Op
    rows: tuple = ()                    # straight passes, rows in the register or group
    source: int = 0                     # register or group read
    destination: int = 0
    first_beat: int = 0                 # fills
    beats: int = 0
    label: str = ""


def plan(op, load_beats=None):
    """Passes of one operation in issue order, before placement."""
    if op.opcode == MVXS:
        return [PassSpec("mvxs", op, rows=(0,), source=op.vs1, label="MVXS")]
    if op.opcode == MSET:
        return [PassSpec("mset", op, tuple(range(ROWS)), op.vs1, 0, label=op.name)]
    rows = tuple(row_range(op))
    if not rows:
        return []
    name = op.name
    if op.opcode in (MOVE, ROTATE, ALU_VX):
        kind = "class2old" if needs_old(op) else "class1"
        return [PassSpec(kind, op, rows, op.vs1, op.vd, label=name)]
    if op.opcode == ALU_VV:
        kind = "class3" if needs_old(op) else "class2"
        return [PassSpec(kind, op, rows, op.vs1, op.vd, label=name)]
    if op.opcode == SPLAT:
        return [PassSpec("splat", op, rows, 0, op.vd, label=name)]
    if op.opcode == ZIP:
        return [PassSpec("zip", op, source=op.vs1, destination=op.vd, label=name)]
    if op.opcode == UNZIP:
        return [PassSpec("unzip", op, source=op.vs1, destination=op.vd, label=name)]
    total = op.vl * op.nf * op.width
    if op.opcode == LOAD:
        expected = -(-total // 32)
        beats = expected if load_beats is None else min(load_beats, expected)
        specs = []
        for first in range(0, beats, STAGING_BEATS):
            count = min(STAGING_BEATS, beats - first)
            specs.append(PassSpec("fill", op, destination=op.vt, first_beat=first,
                                  beats=count, label="LOAD fill"))
        if op.nf == 1:
            move = Op(MOVE, eew=op.eew, vd=op.vd, vs1=op.vt, vm=op.vm, ta=op.ta, ma=op.ma,
                      vl=op.vl)
            kind = "class2old" if needs_old(move) else "class1"
            specs.append(PassSpec(kind, move, tuple(row_range(move)), op.vt, op.vd,
                                  label="LOAD move"))
        else:
            unzip = Op(UNZIP, eew=op.eew, vd=op.vd, vs1=op.vt, nf=op.nf, vm=op.vm, ta=op.ta,
                       ma=op.ma, vl=op.vl)
            specs.append(PassSpec("unzip", unzip, source=op.vt, destination=op.vd,
                                  label="LOAD unzip"))
        return specs
    if op.opcode == STORE:
        specs = []
        source = op.vs1
        if op.nf > 1:
            zip_op = Op(ZIP, eew=op.eew, vd=op.vt, vs1=op.vs1, nf=op.nf, vl=op.vl)
            specs.append(PassSpec("zip", zip_op, source=op.vs1, destination=op.vt,
                                  label="STORE zip"))
            source = op.vt
        drain_rows = -(-total // ROW_BYTES)
        specs.append(PassSpec("drain", op, tuple(range(drain_rows)), source,
                              label="STORE drain"))
        return specs
    return []


# STRAIGHT PASSES

def group_row(first, row):
    return first + row // ROWS, row % ROWS


def write_role(op, register, row, old):
    return Write(register, row, True, True, old, op.vstart, op.vl,
                 op.vm == 0 and op.ma == 0)


def paced_drain(spec):
    return spec.kind == "drain" and spec.op.nf > 1


def drain_offset(spec, index):
    """A paced drain reads rows 2m and 2m+1 at offsets 4m and 4m+1, so that
    each store buffer takes one beat a cycle."""
    if paced_drain(spec):
        return 4 * (index // 2) + index % 2
    return index


def straight_length(spec):
    count = len(spec.rows)
    if spec.kind == "drain":
        return drain_offset(spec, count - 1) + 1
    if spec.kind in ("class2", "class2old"):
        return 4 * ((count + 1) // 2)
    if spec.kind == "class3":
        return 5 * count
    return count


def build_straight(spec, start):
    op = spec.op
    rows = spec.rows
    if start % 2 != rows[0] % 2:
        return None
    cycles = [empty_cycle() for _ in range(straight_length(spec))]
    old = needs_old(op) if spec.kind not in ("mset", "mvxs", "drain") else False
    rotate = (op.amount * op.width) % ROW_BYTES if op.opcode == ROTATE else 0
    all_lanes = range(1) if spec.kind == "mvxs" else range(LANES)

    def fire_beat(index, row, read, fire, old_take=None, capture=None):
        cycle = cycles[index]
        for lane in all_lanes:
            step = cycle.lanes[lane]
            if read:
                step.read = read
            step.fire = fire
            if old_take:
                step.old_take = old_take
            if spec.kind in ("class1", "splat", "class2", "class2old", "class3"):
                step.write = write_role(op, spec.destination, row, old)
        cycle.rotate = None if spec.kind == "mset" else rotate
        cycle.beat = spec.kind != "mset"
        cycle.capture = capture
        cycle.scalar = spec.kind == "mvxs"

    def read_only(index, read):
        for lane in all_lanes:
            cycles[index].lanes[lane].read = read

    def one_source_fire(row, first):
        if op.opcode == ALU_VX:
            return Fire("alu", row, first, "scalar", op.func,
                        operands=((first, spec.source, row),))
        return Fire("pass", row, first, operands=((first, spec.source, row),))

    if spec.kind in ("class1", "drain", "mset", "mvxs"):
        for index, row in enumerate(rows):
            register, bank_row = group_row(spec.source, row)
            read = Read(register, bank_row, "A")
            if spec.kind == "mset":
                fire = Fire("mset", bank_row, "A", operands=(("A", register, bank_row),))
            elif op.opcode == ALU_VX:
                fire = Fire("alu", bank_row, "A", "scalar", op.func,
                            operands=(("A", register, bank_row),))
            else:
                fire = Fire("pass", bank_row, "A", operands=(("A", register, bank_row),))
            if spec.kind == "drain":
                fire_beat(drain_offset(spec, index), bank_row, read, fire, capture=index)
            else:
                fire_beat(index, bank_row, read, fire)
    elif spec.kind == "splat":
        for index, row in enumerate(rows):
            fire = Fire("alu", row, None, "scalar", 15)
            if old:
                fire_beat(index, row, Read(spec.destination, row, "C"), fire,
                          old_take=(spec.destination, row))
            else:
                fire_beat(index, row, None, fire)
    elif spec.kind in ("class2", "class2old"):
        for pair_index in range(0, len(rows), 2):
            base = 2 * pair_index
            row = rows[pair_index]
            single = pair_index + 1 == len(rows)
            if spec.kind == "class2":
                read_only(base, Read(op.vs1, row, "A"))
                fire_beat(base + 2, row, Read(op.vs2, row, "B"),
                          Fire("alu", row, "A", "B", op.func,
                               operands=(("A", op.vs1, row), ("B", op.vs2, row))))
                if not single:
                    read_only(base + 1, Read(op.vs1, row + 1, "C"))
                    fire_beat(base + 3, row + 1, Read(op.vs2, row + 1, "B"),
                              Fire("alu", row + 1, "C", "B", op.func,
                                   operands=(("C", op.vs1, row + 1), ("B", op.vs2, row + 1))))
            else:
                read_only(base, Read(spec.source, row, "A"))
                fire_beat(base + 2, row, Read(spec.destination, row, "C"),
                          one_source_fire(row, "A"), old_take=(spec.destination, row))
                if not single:
                    read_only(base + 1, Read(spec.source, row + 1, "B"))
                    fire_beat(base + 3, row + 1, Read(spec.destination, row + 1, "C"),
                              one_source_fire(row + 1, "B"),
                              old_take=(spec.destination, row + 1))
    elif spec.kind == "class3":
        for index, row in enumerate(rows):
            base = 5 * index
            read_only(base, Read(op.vs1, row, "A"))
            read_only(base + 2, Read(op.vs2, row, "B"))
            fire_beat(base + 4, row, Read(op.vd, row, "C"),
                      Fire("alu", row, "A", "B", op.func,
                           operands=(("A", op.vs1, row), ("B", op.vs2, row))),
                      old_take=(op.vd, row))
    return Pass(spec.kind, spec.label, op, start, cycles, parity=rows[0] % 2)


# GATHER PASSES

def blocks(op):
    return (op.vl - 1) // op.per_row + 1


def gather_old(op):
    return needs_old(op)


def build_unzip(spec, start):
    op = spec.op
    nf = op.nf
    steps_per_field = -(-nf // 4)
    old = gather_old(op)
    masked = op.vm == 0 and op.ma == 0
    cycles = []
    for block in range(blocks(op)):
        for f in range(nf):
            register = spec.destination + f
            if old:
                for half in range(2):
                    cycle = empty_cycle()
                    cycle.beat = True
                    if (start + len(cycles)) % 2 == block % 2:
                        for lane in range(LANES):
                            cycle.lanes[lane].read = Read(register, block, "C")
                    cycles.append(cycle)
            data_cycles = 8 * steps_per_field
            middle = Write(register, block, False, False, old, 0, op.vl, masked)
            for k in range(steps_per_field):
                for rho in range(4):
                    for half in range(2):
                        position = len(cycles)
                        cycle = empty_cycle()
                        cycle.beat = True
                        cycle.rotate = 16 * rho
                        parity = (start + position) % 2
                        for x in range(LANES):
                            j = (x + rho) % 4
                            m = ((x - j * nf) % 4) + 4 * k
                            if m >= nf:
                                continue
                            source_slice = j * nf + m
                            row = block * nf + source_slice // 4
                            if row % 2 != parity:
                                continue
                            source_register, source_row = group_row(spec.source, row)
                            cycle.lanes[x].read = Read(source_register, source_row, "A")
                            cycle.lanes[x].fire = Fire(
                                "unzip", source_row, "A", field=f, slice=source_slice,
                                lane=j, operands=(("A", source_register, source_row),))
                        step_index = (k * 4 + rho) * 2 + half
                        commit = step_index == data_cycles - 1
                        if step_index == 0 or commit:
                            role = Write(register, block, step_index == 0, commit, old, 0,
                                         op.vl, masked)
                        else:
                            role = middle
                        for j in range(LANES):
                            cycle.lanes[j].write = role
                            if commit and old:
                                cycle.lanes[j].old_take = (register, block)
                        cycles.append(cycle)
    cycles.append(empty_cycle())
    return Pass("unzip", spec.label, op, start, cycles, trailer=1)


def zip_slices(nf, y, rho):
    x = (y - rho) % 4
    return [t for t in range(x * nf, x * nf + nf) if t % 4 == y]


def build_zip(spec, start):
    op = spec.op
    nf = op.nf
    steps_per_rho = -(-nf // 4)
    old = keeps_old(op)
    mode = "masked_zip" if op.vm == 0 else "zip"
    elements = op.elements
    last_row = (op.vl * nf - 1) // op.per_row
    cycles = []
    for block in range(blocks(op)):
        for rho in range(4):
            for c in range(steps_per_rho):
                working = {}
                for y in range(LANES):
                    slices = zip_slices(nf, y, rho)
                    if c < len(slices):
                        row = block * nf + slices[c] // 4
                        if row <= last_row:
                            working[y] = slices[c]
                roles = {}
                for y, t in working.items():
                    register, row = group_row(spec.destination, block * nf + t // 4)
                    high = max(0, min(op.vl * nf - (register - spec.destination) * elements,
                                      elements))
                    roles[y] = (register, row, high)
                if old:
                    for half in range(2):
                        cycle = empty_cycle()
                        cycle.beat = True
                        parity = (start + len(cycles)) % 2
                        for y, (register, row, high) in roles.items():
                            if row % 2 == parity:
                                cycle.lanes[y].read = Read(register, row, "C")
                        cycles.append(cycle)
                middle = {y: Write(register, row, False, False, old, 0, high, False)
                          for y, (register, row, high) in roles.items()}
                for f in range(nf):
                    read = Read(spec.source + f, block, "A")
                    operands = (("A", spec.source + f, block),)
                    for half in range(2):
                        cycle = empty_cycle()
                        cycle.beat = True
                        cycle.rotate = 16 * rho
                        if (start + len(cycles)) % 2 == block % 2:
                            for y, t in working.items():
                                step = cycle.lanes[(y - rho) % 4]
                                step.read = read
                                step.fire = Fire(mode, block, "A", field=f, slice=t,
                                                 operands=operands)
                        first = f == 0 and half == 0
                        commit = f == nf - 1 and half == 1
                        for y, (register, row, high) in roles.items():
                            if first or commit:
                                cycle.lanes[y].write = Write(register, row, first, commit, old,
                                                             0, high, False)
                            else:
                                cycle.lanes[y].write = middle[y]
                            if commit and old:
                                cycle.lanes[y].old_take = (register, row)
                        cycles.append(cycle)
    cycles.append(empty_cycle())
    return Pass("zip", spec.label, op, start, cycles, trailer=1)


# TRANSFERS

def build_fill(spec, start):
    op = spec.op
    cycles = []
    for beat in range(spec.first_beat, spec.first_beat + spec.beats):
        cycle = empty_cycle()
        row = beat // 2
        register, bank_row = group_row(spec.destination, row)
        for half in range(2):
            lane = 2 * (beat % 2) + half
            cycle.lanes[lane].write = Write(register, bank_row, True, True, False, 0,
                                            op.elements, False)
            cycle.lanes[lane].fill = row * ROW_BYTES + lane * SLICE_BYTES
        cycles.append(cycle)
    return Pass("fill", spec.label, op, start, cycles)


def build(spec, start):
    if spec.kind in STRAIGHT_KINDS:
        return build_straight(spec, start)
    if spec.kind == "unzip":
        return build_unzip(spec, start)
    if spec.kind == "zip":
        return build_zip(spec, start)
    if spec.kind == "fill":
        return build_fill(spec, start)
    raise ValueError("unknown pass kind " + spec.kind)


# SEQUENCER

def same_order_dependent(producer, consumer):
    """Class 1 reading what the class 1 pass before it wrote, row for row."""
    if producer.kind not in ("class1", "splat") or consumer.kind not in ("class1", "drain", "mset"):
        return False
    written = [(write.reg, write.row) for _, lane, write in producer.writes() if lane == 0]
    read = [(read.reg, read.row) for _, lane, read in consumer.reads() if lane == 0]
    return bool(read) and bool(written) and read[0] == written[0] and \
        read[:len(written)] == written[:len(read)]


class Timeline:
    """Passes placed at absolute cycles, in issue order."""

    def __init__(self, first_cycle=0):
        self.passes = []
        self.free = first_cycle

    def place(self, spec, gap=0, scoreboard=True):
        start = self.free + gap
        while True:
            candidate = build(spec, start)
            if candidate is not None and (not scoreboard or self.ready(candidate)):
                break
            start += 1
        self.passes.append(candidate)
        self.free = candidate.end
        return candidate

    def place_op(self, op, gap=0, load_beats=None, scalar=0):
        placed = []
        for index, spec in enumerate(plan(op, load_beats)):
            placed.append(self.place(spec, gap if index == 0 else 0))
            placed[-1].scalar = scalar
        return placed

    def ready(self, candidate):
        if not self.passes:
            return True
        if not self.mask_ready(candidate):
            return False
        by_row = same_order_dependent(self.passes[-1], candidate)
        latest = {}
        for earlier in self.passes:
            for cycle, lane, write in earlier.writes():
                key = (write.reg, write.row) if by_row else write.reg
                latest[key] = max(latest.get(key, -1), cycle + WRITE_REGISTER_DELAY)
        for cycle, lane, read in candidate.reads():
            key = (read.reg, read.row) if by_row else read.reg
            if cycle < latest.get(key, -1):
                return False
        return True


    def mask_ready(self, candidate):
        """A masked ZIP reads the source lane's mask row in C2 of each fire,
        which must follow the end of C6 of the last MSET beat."""
        if candidate.kind != "zip" or candidate.op.vm:
            return True
        written = max((placed.end - 1 + MERGE_DELAY for placed in self.passes
                       if placed.kind == "mset"), default=None)
        if written is None:
            return True
        for offset, cycle in enumerate(candidate.cycles):
            if any(step.fire for step in cycle.lanes):
                return candidate.start + offset + FIRE_DELAY - 1 > written
        return True


# TEXT AND JSON

def format_pass(placed):
    lines = ["%s %s start %d parity %s" % (placed.kind, placed.label, placed.start,
                                           placed.parity)]
    for index, cycle in enumerate(placed.cycles):
        parts = []
        for lane, step in enumerate(cycle.lanes):
            text = []
            if step.read:
                text.append("R%d.%d>%s" % (step.read.reg, step.read.row, step.read.port))
            if step.fire:
                fire = step.fire
                if fire.mode == "unzip":
                    text.append("F(unzip f%d s%d j%d)" % (fire.field, fire.slice, fire.lane))
                elif fire.mode in ("zip", "masked_zip"):
                    text.append("F(%s f%d t%d)" % (fire.mode, fire.field, fire.slice))
                else:
                    text.append("F(%s r%d)" % (fire.mode, fire.row))
            if step.old_take:
                text.append("O%d.%d" % step.old_take)
            if step.write:
                write = step.write
                role = ("first " if write.first else "") + ("commit " if write.commit else "")
                text.append("W%d.%d %s[%d,%d)%s%s" % (write.reg, write.row, role, write.low,
                                                     write.high, " old" if write.old else "",
                                                     " masked" if write.masked else ""))
            if step.fill is not None:
                text.append("fill@%d" % step.fill)
            parts.append("L%d %s" % (lane, " ".join(text) or "-"))
        rotate = "-" if cycle.rotate is None else str(cycle.rotate)
        lines.append("%5d rot %-3s | %s" % (placed.start + index, rotate, " | ".join(parts)))
    return "\n".join(lines)


def pass_to_json(placed):
    data = {"kind": placed.kind, "label": placed.label, "op": asdict(placed.op),
            "start": placed.start, "parity": placed.parity, "trailer": placed.trailer,
            "cycles": []}
    for cycle in placed.cycles:
        lanes = []
        for step in cycle.lanes:
            entry = {}
            if step.read:
                entry["read"] = [step.read.reg, step.read.row, step.read.port]
            if step.fire:
                fire = asdict(step.fire)
                fire["operands"] = [list(item) for item in step.fire.operands]
                entry["fire"] = fire
            if step.old_take:
                entry["old_take"] = list(step.old_take)
            if step.write:
                entry["write"] = asdict(step.write)
            if step.fill is not None:
                entry["fill"] = step.fill
            lanes.append(entry)
        data["cycles"].append({"rotate": cycle.rotate, "beat": cycle.beat,
                               "capture": cycle.capture, "scalar": cycle.scalar,
                               "lanes": lanes})
    return data


FIRE_FIELDS = {item.name for item in fields(Fire)}


def pass_from_json(data):
    cycles = []
    for item in data["cycles"]:
        lanes = []
        for entry in item["lanes"]:
            step = LaneStep()
            if "read" in entry:
                step.read = Read(*entry["read"])
            if "fire" in entry:
                fire = {key: value for key, value in entry["fire"].items() if key in FIRE_FIELDS}
                fire["operands"] = tuple(tuple(operand) for operand in fire.get("operands", ()))
                step.fire = Fire(**fire)
            if "old_take" in entry:
                step.old_take = tuple(entry["old_take"])
            if "write" in entry:
                step.write = Write(**entry["write"])
            if "fill" in entry:
                step.fill = entry["fill"]
            lanes.append(step)
        if len(lanes) != LANES:
            raise ValueError("a cycle must list %d lanes" % LANES)
        cycles.append(Cycle(lanes, item.get("rotate"), item.get("beat", False),
                            item.get("capture"), item.get("scalar", False)))
    return Pass(data["kind"], data.get("label", data["kind"]), Op(**data["op"]), data["start"],
                cycles, data.get("parity"), data.get("trailer", 0))


def main(arguments):
    """Print the placed tables of one operation, for example
    tables.py UNZIP eew=1 nf=3 vl=20 vm=0 ma=0."""
    from vpu_model import OPCODE_NAMES
    fields = {"opcode": OPCODE_NAMES.index(arguments[0].upper())}
    for item in arguments[1:]:
        key, value = item.split("=")
        fields[key] = int(value)
    timeline = Timeline()
    for placed in timeline.place_op(Op(**fields)):
        print(format_pass(placed))


if __name__ == "__main__":
    import sys
    main(sys.argv[1:])
