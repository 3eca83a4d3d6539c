"""Block pack, transpose buffer writes and block unpack of one lane, by the specification's formulas."""

SLICE_BYTES = 16


def slice_elements(eew):
    """L, the elements of a 128-bit slice."""
    return SLICE_BYTES >> eew


# UNZIP
# Entry q holds block positions P = q*L + p, of field f = P mod nf at position e = P / nf.

def unzip_runs(eew, nf, q, f):
    """n(q, f), o(q, f) and e0(q, f)."""
    count = slice_elements(eew)
    positions = [q * count + p for p in range(count)]
    runs = sum(1 for position in positions if position % nf == f)
    offset = sum(1 for position in positions if position % nf < f)
    first = next((position // nf for position in positions if position % nf == f), 0)
    return runs, offset, first


def pack_order(eew, nf, q):
    """Input element of each packed element: sorted by field, f = 0 first, then by P."""
    count = slice_elements(eew)
    return [p for f in range(nf) for p in range(count) if (q * count + p) % nf == f]


def unzip_write(eew, nf, q, f):
    """Rotation (elements) and enabled elements of sub-entry f for entry q."""
    count = slice_elements(eew)
    runs, offset, first = unzip_runs(eew, nf, q, f)
    return (first - offset) % count, range(first, first + runs)


# ZIP
# Field f's element i goes to block position n = i*nf + f, block slice u = n / L at e = n mod L.

def zip_runs(eew, nf, u, f):
    """n(u, f), o(u, f) and i0(u, f)."""
    count = slice_elements(eew)

    def elements(field):
        return [i for i in range(count) if (i * nf + field) // count == u]

    own = elements(f)
    offset = sum(len(elements(lower)) for lower in range(f))
    return len(own), offset, (own[0] if own else 0)


def zip_write(eew, nf, f, u):
    """Rotation (elements) and enabled elements of sub-entry u for field f."""
    count = slice_elements(eew)
    runs, offset, first = zip_runs(eew, nf, u, f)
    return (offset - first) % count, range(offset, offset + runs)


def unpack_order(eew, nf, u):
    """For each output element e: the sub-entry element it takes and its mask position i."""
    count = slice_elements(eew)
    order = []
    for e in range(count):
        n = u * count + e
        f, i = n % nf, n // nf
        _, offset, first = zip_runs(eew, nf, u, f)
        order.append((offset + i - first, i))
    return order


# BYTES

def elements_of(data, eew):
    width = 1 << eew
    return [bytes(data[width * e:width * (e + 1)]) for e in range(slice_elements(eew))]


def join(elements):
    return b"".join(elements)


def pack(data, eew, nf, q):
    """Block pack of entry q: the slice and its byte enables (every byte)."""
    source = elements_of(data, eew)
    return join(source[p] for p in pack_order(eew, nf, q)), [1] * SLICE_BYTES


def unpack(data, eew, nf, u, mask_row=None):
    """Block unpack of sub-entry u; mask_row (16 bits a byte) clears masked-off segments."""
    width = 1 << eew
    source = elements_of(data, eew)
    order = unpack_order(eew, nf, u)
    enables = []
    for _, i in order:
        for part in range(width):
            enables.append(1 if mask_row is None else (mask_row >> (i * width + part)) & 1)
    return join(source[element] for element, _ in order), enables


def rotate_write(sub_entry, data, eew, rotation, enabled):
    """Write data rotated up by rotation elements into the enabled elements of sub_entry."""
    count = slice_elements(eew)
    source = elements_of(data, eew)
    target = elements_of(sub_entry, eew)
    for e in enabled:
        target[e] = source[(e - rotation) % count]
    return bytearray(join(target))


class Buffer:
    """Four slots of eight sub-entries; bytes never written read as None."""

    def __init__(self):
        self.slots = [[bytearray(SLICE_BYTES) for _ in range(8)] for _ in range(4)]
        self.written = [[[False] * SLICE_BYTES for _ in range(8)] for _ in range(4)]

    def write(self, slot, data, eew, nf, zip_index=None, unzip_entry=None):
        width = 1 << eew
        for sub in range(nf):
            if zip_index is not None:
                rotation, enabled = zip_write(eew, nf, zip_index, sub)
            else:
                rotation, enabled = unzip_write(eew, nf, unzip_entry, sub)
            self.slots[slot][sub] = rotate_write(self.slots[slot][sub], data, eew, rotation, enabled)
            for e in enabled:
                for part in range(width):
                    self.written[slot][sub][e * width + part] = True

    def read(self, slot, sub):
        if not all(self.written[slot][sub]):
            raise ValueError(f"slot {slot} sub-entry {sub} is read before all its bytes are written")
        return bytes(self.slots[slot][sub])


# SELF-CHECK
# The formulas must give the transposes themselves: after the nf entries of an UNZIP
# block, sub-entry f is field f in element order, and ZIP unpack u is block slice u.

def check_formulas():
    for eew in range(4):
        count = slice_elements(eew)
        width = 1 << eew
        for nf in range(1, 9):
            block = [bytes((17 * (q * SLICE_BYTES + b) + 5) & 255 for b in range(SLICE_BYTES)) for q in range(nf)]
            positions = [element for entry in block for element in elements_of(entry, eew)]

            buffer = Buffer()
            for q in range(nf):
                packed, _ = pack(block[q], eew, nf, q)
                buffer.write(0, packed, eew, nf, unzip_entry=q)
            for f in range(nf):
                expected = join(positions[f + nf * e] for e in range(count))
                assert buffer.read(0, f) == expected, ("unzip", eew, nf, f)

            fields = block
            buffer = Buffer()
            for f in range(nf):
                buffer.write(1, fields[f], eew, nf, zip_index=f)
            for u in range(nf):
                data, enables = unpack(buffer.read(1, u), eew, nf, u)
                expected = []
                for e in range(count):
                    n = u * count + e
                    expected.append(elements_of(fields[n % nf], eew)[n // nf])
                assert data == join(expected), ("zip", eew, nf, u)
                assert enables == [1] * SLICE_BYTES
            assert width * count == SLICE_BYTES


if __name__ == "__main__":
    check_formulas()
    print("reference formulas give the transposes for every eew and nf")
