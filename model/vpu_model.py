from dataclasses import dataclass, field

# LAYOUT

REGISTERS = 32
REGISTER_BYTES = 1024
ROWS = 16
ROW_BYTES = 64
LANES = 4
SLICE_BYTES = 16
BANK_WORDS = 256
BANK_BITS = 64

MOVE, ALU_VV, ALU_VX, ROTATE, ZIP, UNZIP, LOAD, STORE, MVXS, SPLAT, MSET = range(11)

OPCODE_NAMES = ("MOVE", "ALU_VV", "ALU_VX", "ROTATE", "ZIP", "UNZIP", "LOAD",
                "STORE", "MVXS", "SPLAT", "MSET")

FUNC_NAMES = ("add", "sub", "and", "or", "xor", "minu", "min", "maxu", "max",
              "seq", "sltu", "slt", "sll", "srl", "sra", "moveb")

GROUP_OPCODES = (ZIP, UNZIP, LOAD, STORE)


def byte_location(byte):
    return byte // ROW_BYTES, (byte % ROW_BYTES) // SLICE_BYTES, byte % SLICE_BYTES


def bank_location(register, row):
    """Pair and word address of one row slice in every lane."""
    return row & 1, 8 * register + (row >> 1)


def mask_index(element, width):
    """Mask buffer position of an element, kept as row, lane and slot."""
    row, lane, offset = byte_location(element * width)
    return row * ROW_BYTES + lane * SLICE_BYTES + offset // width


# OPERATION

@dataclass(frozen=True)
class Op:
    opcode: int
    func: int = 0
    eew: int = 0
    vd: int = 0
    vs1: int = 0
    vs2: int = 0
    vt: int = 0
    nf: int = 1                         # fields, 1 to 8
    vm: int = 1
    ta: int = 1
    ma: int = 1
    vl: int = 0
    vstart: int = 0
    amount: int = 0
    tag: int = 0

    @property
    def width(self):
        return 1 << self.eew

    @property
    def elements(self):
        return REGISTER_BYTES // self.width

    @property
    def per_row(self):
        return ROW_BYTES // self.width

    @property
    def per_slice(self):
        return SLICE_BYTES // self.width

    @property
    def name(self):
        if self.opcode < len(OPCODE_NAMES):
            return OPCODE_NAMES[self.opcode]
        return "ILLEGAL%d" % self.opcode

    def encode(self):
        word = self.opcode & 0xF
        word |= (self.func & 0xF) << 4
        word |= (self.eew & 0x3) << 8
        word |= (self.vd & 0x1F) << 10
        word |= (self.vs1 & 0x1F) << 15
        word |= (self.vs2 & 0x1F) << 20
        word |= (self.vt & 0x1F) << 25
        word |= ((self.nf - 1) & 0x7) << 30
        word |= (self.vm & 1) << 33
        word |= (self.ta & 1) << 34
        word |= (self.ma & 1) << 35
        word |= (self.vl & 0x7FF) << 36
        word |= (self.vstart & 0x7FF) << 47
        word |= (self.amount & 0x3F) << 58
        word |= (self.tag & 0x1F) << 64
        return word

    @staticmethod
    def decode(word):
        def bits(low, count):
            return (word >> low) & ((1 << count) - 1)
        return Op(opcode=bits(0, 4), func=bits(4, 4), eew=bits(8, 2),
                  vd=bits(10, 5), vs1=bits(15, 5), vs2=bits(20, 5),
                  vt=bits(25, 5), nf=bits(30, 3) + 1, vm=bits(33, 1),
                  ta=bits(34, 1), ma=bits(35, 1), vl=bits(36, 11),
                  vstart=bits(47, 11), amount=bits(58, 6), tag=bits(64, 5))

    def describe(self):
        text = "%s e%d vd=%d vs1=%d" % (self.name, 8 * self.width, self.vd, self.vs1)
        if self.opcode == ALU_VV:
            text += " vs2=%d" % self.vs2
        if self.opcode in (ALU_VV, ALU_VX):
            text += " %s" % FUNC_NAMES[self.func]
        if self.opcode in GROUP_OPCODES:
            text += " nf=%d" % self.nf
        if self.opcode in (LOAD, STORE):
            text += " vt=%d" % self.vt
        if self.opcode == ROTATE:
            text += " amount=%d" % self.amount
        text += " vl=%d vstart=%d vm=%d ta=%d ma=%d" % (
            self.vl, self.vstart, self.vm, self.ta, self.ma)
        return text


def group(first, count):
    return set(range(first, first + count))


def operation_groups(op):
    """Source, destination and scratch groups that must stay apart."""
    if op.opcode in (ZIP, UNZIP):
        return [(op.vs1, op.nf), (op.vd, op.nf)]
    if op.opcode == LOAD:
        return [(op.vd, op.nf), (op.vt, op.nf)]
    if op.opcode == STORE:
        return [(op.vs1, op.nf), (op.vt, op.nf)]
    return []


def illegal_reason(op):
    if op.opcode > MSET:
        return "illegal opcode"
    if op.opcode == MSET:
        return None
    if op.vl > op.elements:
        return "vl above E"
    if op.vstart >= op.elements:
        return "vstart above E-1"
    if op.opcode in GROUP_OPCODES:
        groups = operation_groups(op)
        for first, count in groups:
            if first + count > REGISTERS:
                return "group beyond v31"
        for index, (first, count) in enumerate(groups):
            for other_first, other_count in groups[index + 1:]:
                if group(first, count) & group(other_first, other_count):
                    return "groups overlap"
        if op.vstart != 0:
            return "vstart must be 0"
        if op.opcode == STORE and op.vm == 0:
            return "must be unmasked"
    return None


def needs_old(op):
    return op.vstart > 0 or (op.vm == 0 and op.ma == 0) or (op.ta == 0 and op.vl < op.elements)


def keeps_old(op):
    """A masked ZIP reads the old value under ma = 1 too, since a byte that
    no beat enabled would otherwise be written as zero."""
    return needs_old(op) or (op.opcode == ZIP and op.vm == 0)


def row_range(op):
    """Rows from the one holding vstart to the one holding vl - 1."""
    if op.vl == 0 or op.vstart >= op.vl:
        return range(0)
    return range(op.vstart * op.width // ROW_BYTES, (op.vl - 1) * op.width // ROW_BYTES + 1)


# ALU

def to_signed(value, width):
    bits = 8 * width
    return value - (1 << bits) if value >> (bits - 1) else value


def alu(func, first, second, width):
    bits = 8 * width
    ones = (1 << bits) - 1
    signed_first = to_signed(first, width)
    signed_second = to_signed(second, width)
    shift = second % bits
    results = (
        first + second,
        first - second,
        first & second,
        first | second,
        first ^ second,
        min(first, second),
        min(signed_first, signed_second),
        max(first, second),
        max(signed_first, signed_second),
        ones if first == second else 0,
        ones if first < second else 0,
        ones if signed_first < signed_second else 0,
        first << shift,
        first >> shift,
        signed_first >> shift,
        second,
    )
    return results[func] & ones


# REGISTER CONTENTS

@dataclass
class Result:
    illegal: str = None
    scalar: int = None
    store_beats: list = None
    beats_taken: int = 0
    written: dict = field(default_factory=dict)      # register -> set of rows
    agnostic: dict = field(default_factory=dict)     # register -> set of bytes


class Vpu:
    """Register file and mask buffers, one operation at a time.

    Tail and inactive elements under an agnostic policy keep their old
    value here. The hardware may write them, so a comparison must skip
    the bytes listed in Result.agnostic.
    """

    def __init__(self, agnostic="keep"):
        self.agnostic_mode = agnostic   # keep, or result as the tables write it
        self.registers = [bytearray(REGISTER_BYTES) for _ in range(REGISTERS)]
        self.mask = bytearray(REGISTERS * REGISTER_BYTES // 32)
        self.errors = 0
        self.operations = 0

    def copy(self):
        other = Vpu(self.agnostic_mode)
        other.registers = [bytearray(register) for register in self.registers]
        other.mask = bytearray(self.mask)
        other.errors = self.errors
        other.operations = self.operations
        return other

    # element access

    def element(self, register, index, width):
        start = index * width
        return int.from_bytes(self.registers[register][start:start + width], "little")

    def set_element(self, register, index, width, value):
        start = index * width
        self.registers[register][start:start + width] = value.to_bytes(width, "little")

    def group_element(self, first, index, width, elements):
        return self.element(first + index // elements, index % elements, width)

    def set_group_element(self, first, index, width, elements, value):
        self.set_element(first + index // elements, index % elements, width, value)

    def mask_bit(self, index, width):
        return self.mask[mask_index(index, width)]

    # write-back policy

    def _write_register(self, op, register, values, result, low=None, high=None,
                        masked=None, mask_bit=None):
        """Write values[i] for body elements of one register.

        Rows that hold no element of [low, high) are skipped whole. mask_bit
        gives the bit of element i when it is not the bit at i itself.
        """
        width = op.width
        low = op.vstart if low is None else low
        high = op.vl if high is None else high
        masked = op.vm == 0 if masked is None else masked
        mask_bit = mask_bit or (lambda index: self.mask_bit(index, width))
        if high <= low:
            return
        per_row = op.per_row
        rows = set(range(low // per_row, (high - 1) // per_row + 1))
        result.written.setdefault(register, set()).update(rows)
        agnostic = result.agnostic.setdefault(register, set())
        as_tables = self.agnostic_mode == "result"
        old_read = keeps_old(op)
        # the source lanes mask a ZIP, and its merge keeps every byte that no beat enabled
        inactive_result = op.opcode != ZIP
        for row in rows:
            for index in range(row * per_row, (row + 1) * per_row):
                if index < low:
                    continue
                if index >= high:
                    if op.ta:
                        agnostic.update(range(index * width, (index + 1) * width))
                        if as_tables and not old_read:
                            self.set_element(register, index, width, values(index))
                    continue
                if masked and not mask_bit(index):
                    if op.ma:
                        agnostic.update(range(index * width, (index + 1) * width))
                        if as_tables and inactive_result:
                            self.set_element(register, index, width, values(index))
                    continue
                self.set_element(register, index, width, values(index))

    # operations

    def execute(self, op, scalar=0, load_beats=None, load_last=None):
        result = Result()
        reason = illegal_reason(op)
        if reason:
            self.errors += 1
            self.operations += 1
            result.illegal = reason
            return result
        handler = getattr(self, "_op_" + OPCODE_NAMES[op.opcode].lower())
        handler(op, scalar & ((1 << 64) - 1), result, load_beats, load_last)
        self.operations += 1
        return result

    def _op_move(self, op, scalar, result, *unused):
        source = bytes(self.registers[op.vs1])
        width = op.width
        self._write_register(op, op.vd, lambda i: int.from_bytes(
            source[i * width:(i + 1) * width], "little"), result)

    def _op_alu_vv(self, op, scalar, result, *unused):
        first = [self.element(op.vs1, i, op.width) for i in range(op.elements)]
        second = [self.element(op.vs2, i, op.width) for i in range(op.elements)]
        self._write_register(op, op.vd, lambda i: alu(op.func, first[i], second[i], op.width),
                             result)

    def _op_alu_vx(self, op, scalar, result, *unused):
        first = [self.element(op.vs1, i, op.width) for i in range(op.elements)]
        operand = scalar & ((1 << (8 * op.width)) - 1)
        self._write_register(op, op.vd, lambda i: alu(op.func, first[i], operand, op.width),
                             result)

    def _op_rotate(self, op, scalar, result, *unused):
        source = [self.element(op.vs1, i, op.width) for i in range(op.elements)]
        per_row = op.per_row

        def value(index):
            row, position = divmod(index, per_row)
            return source[row * per_row + (position - op.amount) % per_row]
        self._write_register(op, op.vd, value, result)

    def _op_splat(self, op, scalar, result, *unused):
        operand = scalar & ((1 << (8 * op.width)) - 1)
        self._write_register(op, op.vd, lambda i: operand, result)

    def _op_mset(self, op, scalar, result, *unused):
        for index in range(op.elements):
            self.mask[mask_index(index, op.width)] = int(self.element(op.vs1, index, op.width) != 0)

    def _op_mvxs(self, op, scalar, result, *unused):
        value = to_signed(self.element(op.vs1, 0, op.width), op.width)
        result.scalar = value & ((1 << 64) - 1)

    def _op_zip(self, op, scalar, result, *unused):
        self._zip(op, op.vs1, op.vd, op.ta, result)

    def _zip(self, op, source, destination, ta, result):
        width, elements, nf = op.width, op.elements, op.nf
        values = [self.element(source + f, i, width) for i in range(elements) for f in range(nf)]
        policy = Op(opcode=ZIP, eew=op.eew, ta=ta, vl=op.vl, vm=op.vm, ma=op.ma)
        for offset in range(nf):
            low = offset * elements
            high = min(op.vl * nf - low, elements)
            # the bit of segment i masks elements i*nf to i*nf + nf - 1 of the group
            self._write_register(policy, destination + offset,
                                 lambda i, low=low: values[low + i], result,
                                 low=0, high=high, masked=op.vm == 0,
                                 mask_bit=lambda i, low=low: self.mask_bit((low + i) // nf, width))

    def _op_unzip(self, op, scalar, result, *unused):
        self._unzip(op, op.vs1, result)

    def _unzip(self, op, source, result):
        width, elements, nf = op.width, op.elements, op.nf
        values = [self.group_element(source, n, width, elements) for n in range(elements * nf)]
        for f in range(nf):
            self._write_register(op, op.vd + f, lambda i, f=f: values[i * nf + f], result,
                                 low=0)

    def _op_load(self, op, scalar, result, load_beats, load_last):
        total = op.vl * op.nf * op.width
        expected = -(-total // 32)
        load_beats = load_beats or []
        scratch = result.agnostic
        for beat in range(expected):
            if beat >= len(load_beats):
                raise ValueError("LOAD needs %d beats, %d given" % (expected, len(load_beats)))
            data = bytes(load_beats[beat])
            row_byte = beat * 32
            self.registers[op.vt + row_byte // REGISTER_BYTES][
                row_byte % REGISTER_BYTES:row_byte % REGISTER_BYTES + 32] = data
            result.beats_taken = beat + 1
            last = bool(load_last[beat]) if load_last else beat == expected - 1
            if last and beat < expected - 1:
                self.errors += 1
                break
            if beat == expected - 1 and not last:
                self.errors += 1
        if expected:
            if op.nf == 1:
                self._op_move(Op(MOVE, eew=op.eew, vd=op.vd, vs1=op.vt, vm=op.vm, ta=op.ta,
                                 ma=op.ma, vl=op.vl), 0, result)
            else:
                self._unzip(op, op.vt, result)
        for offset in range(op.nf):
            scratch.setdefault(op.vt + offset, set()).update(range(REGISTER_BYTES))

    def _op_store(self, op, scalar, result, *unused):
        width, nf = op.width, op.nf
        memory = bytearray()
        for i in range(op.vl):
            for f in range(nf):
                memory += self.registers[op.vs1 + f][i * width:(i + 1) * width]
        beats = -(-len(memory) // 32)
        memory += bytes(beats * 32 - len(memory))
        result.store_beats = [bytes(memory[32 * k:32 * k + 32]) for k in range(beats)]
        if nf > 1 and op.vl:
            self._zip(op, op.vs1, op.vt, 1, result)
            for offset in range(nf):
                result.agnostic.setdefault(op.vt + offset, set()).update(range(REGISTER_BYTES))
