#!/usr/bin/env python3
"""Control words and expected outputs of the lane's transpose buffer test, cycle by cycle."""
import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import reference as ref

# WORD LAYOUTS
# Most significant field first, as the bench unpacks them.
PROGRAM_FIELDS = (
    ("lane_id", 2), ("ctl_eew", 2), ("ctl_nf", 3), ("ctl_func", 4), ("ctl_masked", 1),
    ("ctl_scalar", 64), ("ctl_bk_zip", 1), ("ctl_bk_mask", 1),
    ("ctl_bk_wr", 1), ("ctl_bk_wr_slot", 2), ("ctl_bk_wr_idx", 3),
    ("ctl_bk_rd", 1), ("ctl_bk_rd_slot", 2), ("ctl_bk_rd_idx", 3),
    ("ctl_rd_valid", 1), ("ctl_rd_reg", 5), ("ctl_rd_row", 4), ("ctl_rd_port", 2),
    ("ctl_fire", 1), ("ctl_fire_mode", 3), ("ctl_fire_alt", 1), ("ctl_fire_b", 1),
    ("ctl_fire_vx", 1), ("ctl_fire_row", 4), ("ctl_sh_field", 3),
    ("ctl_old_take", 1), ("ctl_old_row", 4), ("ctl_probe", 1),
    ("ctl_wr_valid", 1), ("ctl_wr_commit", 1), ("ctl_wr_old", 1), ("ctl_wr_bk", 1),
    ("ctl_wr_lag", 1), ("ctl_wr_reg", 5), ("ctl_wr_row", 4), ("ctl_wr_lo", 11),
    ("ctl_wr_hi", 11), ("ctl_wr_probe", 1),
    ("shf_in", 128), ("shf_in_be", 16),
)
EXPECT_FIELDS = (
    ("check_out", 1), ("shf_out", 128), ("shf_out_be", 16), ("fire_probe", 1), ("wr_probe", 1),
)
OP_FIELDS = ("lane_id", "ctl_eew", "ctl_nf", "ctl_masked", "ctl_bk_zip", "ctl_bk_mask")

# PIPELINE
# A word is driven in cycle k and registered at its end (C0).
FIRE_OUT = 4                # shf_out holds the fire of C3
SHIFTER_IN = 5              # shf_in is registered at the end of C5
BANK_WRITE = 8              # the bank write register writes in C8
WRITE_PROBE = 8
GAP = 12                    # idle cycles between phases, longer than the pipeline
SPACING = 6                 # idle cycles between the two jobs of a phase

MODE_PASS = 0
MODE_MASK_SET = 4
MODE_PACK = 6
MODE_UNPACK = 7
PORT_A, PORT_B, PORT_C = 0, 1, 2
ALL_BYTES = (1 << 16) - 1
WHOLE_RANGE = (0, 2047)

# Registers by the job's place in its pair: source, destination, mask source.
SOURCE_REG = (1, 11)
DEST_REG = (2, 12)
MASK_REG = (3, 13)


def to_int(data):
    return int.from_bytes(bytes(data), "little")


def bits_to_int(bits):
    return sum(bit << k for k, bit in enumerate(bits))


class Program:
    def __init__(self):
        self.words = {}
        self.expects = {}
        self.op = {name: 0 for name in OP_FIELDS}

    def word(self, cycle, **fields):
        word = self.words.setdefault(cycle, {})
        for name, value in fields.items():
            if name in word and word[name] != value:
                raise ValueError(f"cycle {cycle}: {name} set twice")
            word[name] = value

    def expect(self, cycle, **fields):
        expect = self.expects.setdefault(cycle, {})
        for name, value in fields.items():
            if name in expect and expect[name] != value:
                raise ValueError(f"cycle {cycle}: expected {name} set twice")
            expect[name] = value

    def lines(self):
        cycles = max(list(self.words) + list(self.expects)) + GAP + 1
        op = dict(self.op)
        program, expects = [], []
        for cycle in range(cycles):
            word = self.words.get(cycle, {})
            for name in OP_FIELDS:
                op[name] = word.get(name, op[name])
            fields = dict(word)
            fields.update(op)
            program.append(pack_fields(PROGRAM_FIELDS, fields))
            expects.append(pack_fields(EXPECT_FIELDS, self.expects.get(cycle, {})))
        return program, expects


def pack_fields(layout, fields):
    value = 0
    for name, width in layout:
        field = fields.get(name, 0)
        if field >> width:
            raise ValueError(f"{name} = {field} does not fit {width} bits")
        value = (value << width) | field
    return value


def hex_width(layout):
    return (sum(width for _, width in layout) + 3) // 4


# JOBS

class Job:
    def __init__(self, kind, eew, nf, variant, lag, buffer_wr_valid):
        self.kind = kind                    # "unzip" or "zip"
        self.eew = eew
        self.nf = nf
        self.variant = variant              # "plain", "range" or "masked"
        self.lag = lag
        self.buffer_wr_valid = buffer_wr_valid

    def __repr__(self):
        return f"{self.kind} eew {self.eew} nf {self.nf} {self.variant}{' lag' if self.lag else ''}"


def random_slice(rng):
    return bytes(rng.randrange(256) for _ in range(ref.SLICE_BYTES))


def mask_source(rng, eew):
    """A slice of elements that are zero or not, and the mask bits that it sets."""
    width = 1 << eew
    data = bytearray()
    bits = []
    for _ in range(ref.slice_elements(eew)):
        nonzero = rng.random() < 0.5
        element = bytearray(width)
        if nonzero:
            element[rng.randrange(width)] = rng.randrange(1, 256)
        data += element
        bits += [1 if nonzero else 0] * width
    return bytes(data), bits_to_int(bits)


class Bench:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.program = Program()
        self.registers = {}
        self.mask_rows = [0] * 16
        self.buffer = ref.Buffer()
        self.cycle = 4
        self.checks = 0
        self.lane = 0

    def idle(self, cycles=GAP):
        self.cycle += cycles

    def align(self, parity):
        """Bank rule: a word that reads row r is driven so that its C1 has the parity of r."""
        if (self.cycle + 1) % 2 != parity % 2:
            self.cycle += 1

    def op_fields(self, job):
        return dict(lane_id=self.lane, ctl_eew=job.eew, ctl_nf=job.nf - 1)

    def fill(self, job, reg, row, data):
        k = self.cycle
        self.program.word(k, **self.op_fields(job), ctl_masked=0, ctl_wr_valid=1, ctl_wr_commit=1,
                          ctl_wr_reg=reg, ctl_wr_row=row, ctl_wr_lo=WHOLE_RANGE[0], ctl_wr_hi=WHOLE_RANGE[1])
        self.program.word(k + SHIFTER_IN, shf_in=to_int(data), shf_in_be=ALL_BYTES)
        self.registers[(reg, row)] = bytes(data)
        self.cycle += 1

    def fire(self, job, cycle, reg, row, port, mode, expected, enables, **extra):
        self.program.word(cycle, **self.op_fields(job), ctl_rd_valid=1, ctl_rd_reg=reg,
                          ctl_rd_row=row, ctl_rd_port=port, ctl_fire=1, ctl_fire_mode=mode,
                          ctl_fire_b=1 if port == PORT_B else 0, ctl_fire_row=row, **extra)
        if expected is not None:
            self.program.expect(cycle + FIRE_OUT, check_out=1, shf_out=to_int(expected),
                                shf_out_be=bits_to_int(enables))
            self.checks += 1

    def merged(self, job, old, data, enables, row, lo, hi, keep_old, masked):
        """Element i = r*R + j*L + p is active when lo <= i < hi, enabled and, if masked, set."""
        width = 1 << job.eew
        count = ref.slice_elements(job.eew)
        result = bytearray(data)
        mask = self.mask_rows[row]
        for b in range(ref.SLICE_BYTES):
            index = row * (64 // width) + self.lane * count + b // width
            active = lo <= index < hi and enables[b] and (not masked or (mask >> b) & 1)
            if keep_old and not active:
                result[b] = old[b]
        return bytes(result)

    def commit_range(self, job, row):
        if job.variant != "range":
            return WHOLE_RANGE
        count = ref.slice_elements(job.eew)
        first = row * (64 >> job.eew) + self.lane * count
        lo = max(0, first + self.rng.randrange(-2, count + 1))
        hi = min(2047, lo + self.rng.randrange(0, count + 3))
        return lo, hi

    # PHASES

    def phase_fill(self, job, place, slot):
        base = 8 * place
        job.sources = [random_slice(self.rng) for _ in range(job.nf)]
        for index, data in enumerate(job.sources):
            self.fill(job, SOURCE_REG[place], base + index, data)
        for index in range(job.nf):
            self.fill(job, DEST_REG[place], base + index, random_slice(self.rng))
        job.mask_rows = []
        if job.variant == "masked":
            rows = [base + f for f in range(job.nf)] if job.kind == "unzip" else [base]
            for row in rows:
                data, bits = mask_source(self.rng, job.eew)
                self.fill(job, MASK_REG[place], row, data)
                job.mask_rows.append((row, bits))
        job.slot = slot

    def phase_mask_set(self, job, place):
        for row, bits in job.mask_rows:
            self.align(row)
            self.fire(job, self.cycle, MASK_REG[place], row, PORT_A, MODE_MASK_SET, None, None)
            self.mask_rows[row] = bits
            self.cycle += 1

    def phase_buffer_write(self, job, place):
        base = 8 * place
        if job.kind == "unzip":
            job.packed = []
            self.align(base)
            for q in range(job.nf):
                packed, enables = ref.pack(job.sources[q], job.eew, job.nf, q)
                job.packed.append(packed)
                port = PORT_A if q % 2 == 0 else PORT_B
                probe = 1 if q == 0 else 0
                self.fire(job, self.cycle, SOURCE_REG[place], base + q, port, MODE_PACK, packed, enables,
                          ctl_sh_field=q, ctl_probe=probe, ctl_bk_zip=0)
                if probe:
                    self.program.expect(self.cycle + FIRE_OUT, fire_probe=1)
                self.cycle += 1
            for q in range(job.nf):
                k = self.cycle
                probe = 1 if q == 0 else 0
                self.program.word(k, **self.op_fields(job), ctl_bk_zip=0, ctl_bk_wr=1, ctl_bk_wr_slot=job.slot,
                                  ctl_bk_wr_idx=q, ctl_wr_valid=job.buffer_wr_valid, ctl_wr_probe=probe)
                self.program.word(k + SHIFTER_IN, shf_in=to_int(job.packed[q]), shf_in_be=ALL_BYTES)
                if probe:
                    self.program.expect(k + WRITE_PROBE, wr_probe=1)
                self.buffer.write(job.slot, job.packed[q], job.eew, job.nf, unzip_entry=q)
                self.cycle += 1
        else:
            self.align(base)
            for f in range(job.nf):
                self.program.word(self.cycle, **self.op_fields(job), ctl_bk_zip=1, ctl_rd_valid=1,
                                  ctl_rd_reg=SOURCE_REG[place], ctl_rd_row=base + f, ctl_rd_port=PORT_A,
                                  ctl_bk_wr=1, ctl_bk_wr_slot=job.slot, ctl_bk_wr_idx=f)
                self.buffer.write(job.slot, job.sources[f], job.eew, job.nf, zip_index=f)
                self.cycle += 1

    def destination_word(self, job, place, cycle, row, **extra):
        lo, hi = self.commit_range(job, row)
        keep_old = job.variant != "plain"
        reg = DEST_REG[place]
        fields = dict(ctl_wr_valid=1, ctl_wr_commit=1, ctl_wr_reg=reg, ctl_wr_row=row,
                      ctl_wr_lo=lo, ctl_wr_hi=hi, ctl_wr_old=1 if keep_old else 0, **extra)
        if keep_old:
            fields.update(ctl_rd_valid=1, ctl_rd_reg=reg, ctl_rd_row=row, ctl_rd_port=PORT_C,
                          ctl_old_take=1, ctl_old_row=row)
        self.program.word(cycle, **self.op_fields(job), **fields)
        return lo, hi, keep_old

    def phase_buffer_read(self, job, place):
        base = 8 * place
        reg = DEST_REG[place]
        if job.kind == "unzip":
            masked = 1 if job.variant == "masked" else 0
            self.align(base)
            for f in range(job.nf):
                row = base + f
                k = self.cycle
                lo, hi, keep_old = self.destination_word(
                    job, place, k, row, ctl_bk_zip=0, ctl_masked=masked, ctl_bk_rd=1,
                    ctl_bk_rd_slot=job.slot, ctl_bk_rd_idx=f, ctl_wr_bk=1)
                data = self.buffer.read(job.slot, f)
                self.registers[(reg, row)] = self.merged(job, self.registers[(reg, row)], data,
                                                         [1] * 16, row, lo, hi, keep_old, masked)
                self.cycle += 1
        else:
            block_mask = 1 if job.variant == "masked" else 0
            mask_row = base
            self.align(base + (1 if job.lag else 0))
            first = self.cycle
            for u in range(job.nf):
                k = first + u
                data, enables = ref.unpack(self.buffer.read(job.slot, u), job.eew, job.nf, u,
                                           self.mask_rows[mask_row] if block_mask else None)
                probe = 1 if u == 0 else 0
                self.program.word(k, **self.op_fields(job), ctl_bk_zip=1, ctl_bk_mask=block_mask,
                                  ctl_bk_rd=1, ctl_bk_rd_slot=job.slot, ctl_bk_rd_idx=u, ctl_fire=1,
                                  ctl_fire_mode=MODE_UNPACK, ctl_sh_field=u, ctl_fire_row=mask_row,
                                  ctl_probe=probe)
                self.program.expect(k + FIRE_OUT, check_out=1, shf_out=to_int(data),
                                    shf_out_be=bits_to_int(enables), fire_probe=probe)
                self.checks += 1
                self.program.word(k + SHIFTER_IN, shf_in=to_int(data), shf_in_be=bits_to_int(enables))
                row = base + u
                lag = 1 if job.lag else 0
                lo, hi, keep_old = self.destination_word(
                    job, place, k + lag, row, ctl_bk_zip=1, ctl_bk_mask=block_mask, ctl_masked=0,
                    ctl_wr_lag=lag, ctl_wr_probe=probe)
                if probe:
                    self.program.expect(k + lag + WRITE_PROBE, wr_probe=1)
                self.registers[(reg, row)] = self.merged(job, self.registers[(reg, row)], data,
                                                         enables, row, lo, hi, keep_old, 0)
            self.cycle = first + job.nf + 1

    def phase_read_back(self, job, place):
        base = 8 * place
        reg = DEST_REG[place]
        self.align(base)
        for index in range(job.nf):
            row = base + index
            self.fire(job, self.cycle, reg, row, PORT_A, MODE_PASS, self.registers[(reg, row)], [1] * 16)
            self.cycle += 1

    def run_pair(self, pair, index):
        self.lane = self.rng.randrange(4)
        slots = (2 * (index % 2), 2 * (index % 2) + 1)
        for place, job in enumerate(pair):
            self.phase_fill(job, place, slots[place])
        self.idle()
        for place, job in enumerate(pair):
            self.phase_mask_set(job, place)
        self.idle()
        # An UNZIP writes and reads the buffer three cycles later in the pipeline than a
        # ZIP, so the two jobs of a phase are kept apart as two operations would be.
        for place, job in enumerate(pair):
            self.phase_buffer_write(job, place)
            self.idle(SPACING)
        self.idle()
        for place, job in enumerate(pair):
            self.phase_buffer_read(job, place)
            self.idle(SPACING)
        self.idle()
        for place, job in enumerate(pair):
            self.phase_read_back(job, place)
        self.idle()


def check_banks(program):
    """Bank write register as in the lane: a held write meeting the next commit is a conflict."""
    reads = {}
    commits = {}
    for cycle, word in program.words.items():
        if word.get("ctl_rd_valid"):
            reads[cycle + 1] = word["ctl_rd_row"] & 1
        if word.get("ctl_wr_valid") and word.get("ctl_wr_commit"):
            commits[cycle + BANK_WRITE - 1] = word["ctl_wr_row"] & 1
    pending = None
    for cycle in range(max(commits) + 2):
        write_now = pending is not None and reads.get(cycle) != pending
        if cycle in commits and pending is not None and not write_now:
            raise ValueError(f"cycle {cycle}: a commit meets a held bank write")
        if cycle in commits:
            pending = commits[cycle]
        elif write_now:
            pending = None


def build(seed):
    rng = random.Random(seed)
    jobs = []
    for eew in range(4):
        for nf in range(1, 9):
            jobs += [
                Job("unzip", eew, nf, "plain", False, 1),
                Job("unzip", eew, nf, "range", False, 0),
                Job("unzip", eew, nf, "masked", False, nf % 2),
                Job("zip", eew, nf, "plain", nf % 2 == 0, 1),
                Job("zip", eew, nf, "range", nf % 2 == 1, 1),
                Job("zip", eew, nf, "masked", eew % 2 == 0, 1),
            ]
    rng.shuffle(jobs)
    bench = Bench(seed)
    for index in range(0, len(jobs), 2):
        bench.run_pair(jobs[index:index + 2], index // 2)
    check_banks(bench.program)
    return bench, jobs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true", help="flip one bit of the first expected slice")
    args = parser.parse_args()

    ref.check_formulas()
    bench, jobs = build(args.seed)
    program, expects = bench.program.lines()
    if args.bad:
        first = next(k for k, line in enumerate(expects) if line >> (128 + 16 + 2))
        expects[first] ^= 1 << (16 + 2)

    args.work.mkdir(parents=True, exist_ok=True)
    for name, lines, layout in (("program.hex", program, PROGRAM_FIELDS), ("expect.hex", expects, EXPECT_FIELDS)):
        digits = hex_width(layout)
        (args.work / name).write_text("".join(f"{line:0{digits}x}\n" for line in lines))
    (args.work / "vectors_pkg.sv").write_text(
        "package transpose_buffer_vectors;\n"
        f"    localparam int CYCLES = {len(program)};\n"
        f"    localparam string PROGRAM_FILE = \"{(args.work / 'program.hex').resolve()}\";\n"
        f"    localparam string EXPECT_FILE = \"{(args.work / 'expect.hex').resolve()}\";\n"
        "endpackage\n")
    print(f"vectors: {len(jobs)} jobs, {bench.checks} checked slices, {len(program)} cycles")


if __name__ == "__main__":
    main()
