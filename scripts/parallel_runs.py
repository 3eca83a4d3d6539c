#!/usr/bin/env python3
import argparse
import re
import sys
import time
from array import array

import numpy as np

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
PLAIN_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


class ParseError(Exception):
    pass


# LEF READING
def lef_statements(path):
    """(enclosing blocks, words) for each line of a LEF, property strings left out."""
    stack = []
    in_string = False
    with open(path) as handle:
        for line in handle:
            if in_string:
                if line.count('"') % 2:
                    in_string = False
                continue
            if line.count('"') % 2:
                in_string = True
                line = line.split('"')[0]
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "END":
                if stack and len(words) > 1 and words[1] == stack[-1][1]:
                    stack.pop()
                continue
            if not stack and words[0] in NAMED_BLOCKS and len(words) > 1:
                stack.append((words[0], words[1]))
                continue
            if not stack and words[0] in PLAIN_BLOCKS:
                stack.append((words[0], words[0]))
                continue
            if len(stack) == 1 and stack[0][0] == "MACRO" and words[0] == "PIN" and len(words) > 1:
                stack.append(("PIN", words[1]))
                continue
            yield list(stack), words


def read_tech(path):
    layers = {}
    vias = {}
    for blocks, words in lef_statements(path):
        kind, name = blocks[-1] if blocks else (None, None)
        if kind == "LAYER":
            layer = layers.setdefault(name, {})
            if words[0] in ("TYPE", "DIRECTION"):
                layer[words[0]] = words[1]
            elif words[0] == "PITCH":
                layer["PITCH"] = [float(word) for word in words[1:] if word != ";"]
        elif kind == "VIA" and words[0] == "LAYER":
            vias.setdefault(name, []).append(words[1])
    routing = {}
    for name, layer in layers.items():
        if layer.get("TYPE") != "ROUTING" or "PITCH" not in layer or "DIRECTION" not in layer:
            continue
        pitches = layer["PITCH"]
        # A pair is (x, y): a horizontal layer's tracks step in y.
        if len(pitches) == 2 and layer["DIRECTION"] == "HORIZONTAL":
            pitch = pitches[1]
        else:
            pitch = pitches[0]
        routing[name] = (layer["DIRECTION"], pitch)
    if not routing:
        raise ParseError(f"{path}: no routing layer with a direction and a pitch")
    return routing, vias


def read_macro(path, macro):
    pins = {}
    size = None
    for blocks, words in lef_statements(path):
        if blocks == [("MACRO", macro)] and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        if blocks[:1] == [("MACRO", macro)] and len(blocks) == 2 and words[0] == "DIRECTION":
            pins[re.sub(r"\[\d+\]$", "", blocks[1][1])] = words[1]
    if not pins or size is None:
        raise ParseError(f"{path}: no size or pins of macro {macro}")
    return pins, size


# DEF READING
def def_statements(handle, section):
    """Token lists of the statements of the section that the handle stands in."""
    tokens = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
            return
        tokens.extend(words)
        if words[-1] == ";":
            yield tokens
            tokens = []
    raise ParseError(f"section {section} has no END")


def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise ParseError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    fields = tokens[index + 1:end]
    if len(fields) not in (2, 3):
        raise ParseError(f"bad point '{' '.join(tokens[index:end + 1])}'")
    if "*" in fields[:2] and previous is None:
        raise ParseError("'*' in the first point of a path")
    x = previous[0] if fields[0] == "*" else int(fields[0])
    y = previous[1] if fields[1] == "*" else int(fields[1])
    return (x, y), end + 1


class Wires:
    def __init__(self, routing):
        self.routing = routing
        self.store = {name: (array("i"), array("i"), array("i"), array("i")) for name in routing}
        self.jogs = 0

    def add(self, layer, start, end, net):
        if start == end or layer not in self.store:
            return
        horizontal = start[1] == end[1]
        if not horizontal and start[0] != end[0]:
            raise ParseError(f"diagonal wire on {layer} from {start} to {end}")
        if horizontal != (self.routing[layer][0] == "HORIZONTAL"):
            self.jogs += 1
            return
        across, low, high = (start[1], start[0], end[0]) if horizontal else (start[0], start[1], end[1])
        arrays = self.store[layer]
        arrays[0].append(across)
        arrays[1].append(min(low, high))
        arrays[2].append(max(low, high))
        arrays[3].append(net)


def read_wiring(tokens, index, net, wires, via_layers):
    while True:
        layer = tokens[index]
        index += 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        previous = None
        while True:
            token = tokens[index]
            if token == "(":
                point, index = read_point(tokens, index, previous)
                if previous is not None:
                    wires.add(layer, previous, point, net)
                previous = point
            elif token == "MASK":
                index += 2
            elif token == "RECT":
                index += 6
            elif token == "VIRTUAL":
                previous, index = read_point(tokens, index + 1, previous)
            elif token == "NEW":
                index += 1
                break
            elif token in ("+", ";"):
                return index
            else:
                index += 1
                if tokens[index] in ORIENTS:
                    index += 1
                if tokens[index] == "(" or tokens[index] == "MASK":
                    pair = [name for name in via_layers.get(token, []) if name in wires.routing]
                    if len(pair) != 2 or layer not in pair:
                        raise ParseError(f"via {token} inside a path on {layer} with unknown layers")
                    layer = pair[1] if pair[0] == layer else pair[0]


class Design:
    def __init__(self, routing):
        self.units = None
        self.masters = {}
        self.places = {}
        self.names = []
        self.connections = []
        self.uses = []
        self.wires = Wires(routing)


def read_def(path, routing, tech_vias):
    design = Design(routing)
    via_layers = dict(tech_vias)
    saw_nets = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[0] == "VIAS":
                for tokens in def_statements(handle, "VIAS"):
                    layers = []
                    for position, token in enumerate(tokens):
                        if token == "LAYERS":
                            layers = tokens[position + 1:position + 4]
                            break
                        if token == "RECT":
                            layers.append(tokens[position + 1])
                    via_layers[tokens[1]] = layers
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(handle, "COMPONENTS"):
                    if tokens[0] != "-":
                        continue
                    design.masters[tokens[1]] = tokens[2]
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in tokens:
                            at = tokens.index(keyword)
                            design.places[tokens[1]] = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            elif words[0] == "NETS":
                if design.units is None:
                    raise ParseError("no UNITS DISTANCE MICRONS before NETS")
                saw_nets = True
                for tokens in def_statements(handle, "NETS"):
                    read_net(tokens, design, via_layers)
    if not saw_nets:
        raise ParseError("no NETS section")
    if not design.names:
        raise ParseError("NETS section holds no net")
    return design


def read_net(tokens, design, via_layers):
    if tokens[0] != "-":
        raise ParseError(f"net statement starts with '{tokens[0]}'")
    net = len(design.names)
    design.names.append(tokens[1])
    pins = []
    use = "SIGNAL"
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise ParseError(f"net {tokens[1]}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            index = read_wiring(tokens, index + 2, net, design.wires, via_layers)
            continue
        if keyword == "USE":
            use = tokens[index + 2]
        index += 2
        while tokens[index] not in ("+", ";"):
            index += 1
    design.connections.append(pins)
    design.uses.append(use)


# CLASSES
def bare(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


class Trees:
    """Nets joined through buffers and inverters, which carry one bit."""

    def __init__(self, design, repeater_pattern):
        self.design = design
        self.by_repeater = {}
        for net, pins in enumerate(design.connections):
            for inst, _ in pins:
                if inst != "PIN" and re.match(repeater_pattern, design.masters.get(inst, "")):
                    self.by_repeater.setdefault(inst, []).append(net)

    def grow(self, starts):
        seen = set(starts)
        frontier = list(seen)
        while frontier:
            net = frontier.pop()
            for inst, _ in self.design.connections[net]:
                for other in self.by_repeater.get(inst, ()):
                    if other not in seen:
                        seen.add(other)
                        frontier.append(other)
        return seen

    def ends(self, net):
        return [(inst, pin) for member in sorted(self.grow([net]))
                for inst, pin in self.design.connections[member] if inst not in self.by_repeater]


def classify(design, trees, macro, lane_pins, data_pattern, control_pattern, source_pattern, source_pins):
    data_pins = {pin for pin in lane_pins if re.fullmatch(data_pattern, pin)}
    control_pins = {pin for pin, direction in lane_pins.items()
                    if re.fullmatch(control_pattern, pin) and direction == "INPUT"}
    if not data_pins or not control_pins:
        raise ParseError("the pin patterns match no pin of the lane LEF")
    lanes = {inst for inst, master in design.masters.items() if master == macro}
    if not lanes:
        raise ParseError(f"no instance of {macro} in COMPONENTS")

    # Nets at a lane pin, and at the sequencer's control registers
    count = len(design.names)
    data_start, control_start, source_start = [], [], []
    for net, pins in enumerate(design.connections):
        for inst, pin in pins:
            if inst in lanes:
                if bare(pin) in data_pins:
                    data_start.append(net)
                elif bare(pin) in control_pins:
                    control_start.append(net)
            elif pin in source_pins and re.match(source_pattern, inst.replace("\\", "")):
                source_start.append(net)

    def mask(nets):
        result = np.zeros(count, bool)
        result[list(nets)] = True
        return result

    data = mask(trees.grow(data_start))
    control = mask(trees.grow(control_start))
    source = mask(trees.grow(source_start)) & ~control
    both = int(np.count_nonzero(data & (control | source)))
    if both:
        raise ParseError(f"{both} nets lie in the trees of both strip data and control words")
    clock = np.array([use == "CLOCK" for use in design.uses])
    other = ~(data | control | source)
    members = {
        "strip data": data,
        "strip data, pin": mask(data_start),
        "control words": control,
        "control, pin": mask(control_start),
        "control, sequencer": source,
        "other signal": other & ~clock,
        "clock": other & clock,
    }
    labels = np.full(count, "other", dtype=object)
    labels[clock] = "clock"
    labels[data] = "data"
    labels[control] = "control"
    labels[source] = "sequencer"
    return members, labels.tolist(), data_pins, control_pins, lanes


# PARALLEL RUNS
def layer_runs(arrays, pitch, keep):
    across = np.frombuffer(arrays[0], dtype=np.int32)
    low = np.frombuffer(arrays[1], dtype=np.int32)
    high = np.frombuffer(arrays[2], dtype=np.int32)
    net = np.frombuffer(arrays[3], dtype=np.int32)
    mask = keep[net]
    across, low, high, net = across[mask], low[mask], high[mask], net[mask]

    # Union of each net's wires on a track
    order = np.lexsort((low, net, across))
    merged = ([], [], [], [])
    last = None
    for position in order.tolist():
        key = (int(across[position]), int(net[position]))
        start, end = int(low[position]), int(high[position])
        if key == last and start <= merged[2][-1]:
            if end > merged[2][-1]:
                merged[2][-1] = end
            continue
        merged[0].append(key[0])
        merged[1].append(start)
        merged[2].append(end)
        merged[3].append(key[1])
        last = key
    across, low, high, net = (np.array(values, dtype=np.int64) for values in merged)

    # Tracks in order along their length
    order = np.lexsort((low, across))
    across, low, high, net = across[order], low[order], high[order], net[order]
    tracks = {}
    shorts = 0
    if len(across):
        bounds = np.flatnonzero(np.diff(across)) + 1
        starts = np.concatenate(([0], bounds))
        ends = np.concatenate((bounds, [len(across)]))
        for start, end in zip(starts.tolist(), ends.tolist()):
            tracks[int(across[start])] = (start, end)
            if end - start > 1:
                shorts += int(np.count_nonzero(low[start + 1:end] < high[start:end - 1]))
    low_list, high_list, net_list = low.tolist(), high.tolist(), net.tolist()

    # Overlaps with the next track at one pitch
    first = array("q")
    second = array("q")
    length = array("q")
    where = array("q")
    place = array("q")
    for track, (a_start, a_end) in tracks.items():
        neighbour = tracks.get(track + pitch)
        if neighbour is None:
            continue
        b_start, b_end = neighbour
        i, j = a_start, b_start
        while i < a_end and j < b_end:
            start = max(low_list[i], low_list[j])
            end = min(high_list[i], high_list[j])
            if end > start and net_list[i] != net_list[j]:
                first.append(min(net_list[i], net_list[j]))
                second.append(max(net_list[i], net_list[j]))
                length.append(end - start)
                where.append(track)
                place.append(start)
            if high_list[i] < high_list[j]:
                i += 1
            else:
                j += 1
    pieces = {name: np.frombuffer(values, dtype=np.int64) if len(values) else np.zeros(0, np.int64)
              for name, values in (("first", first), ("second", second), ("length", length),
                                   ("track", where), ("start", place))}
    return pieces, shorts


def pair_totals(pieces):
    if not len(pieces["length"]):
        return None
    order = np.lexsort((pieces["second"], pieces["first"]))
    first, second, length = pieces["first"][order], pieces["second"][order], pieces["length"][order]
    change = np.flatnonzero((np.diff(first) != 0) | (np.diff(second) != 0)) + 1
    starts = np.concatenate(([0], change))
    return {
        "first": first[starts],
        "second": second[starts],
        "sum": np.add.reduceat(length, starts),
        "single": np.maximum.reduceat(length, starts),
    }


def net_longest(pairs, count, measure):
    """Per net: longest pair figure on the layer and the partner that gives it."""
    best = np.zeros(count, dtype=np.int64)
    partner = np.full(count, -1, dtype=np.int64)
    if pairs is None:
        return best, partner
    nets = np.concatenate((pairs["first"], pairs["second"]))
    others = np.concatenate((pairs["second"], pairs["first"]))
    values = np.concatenate((pairs[measure], pairs[measure]))
    order = np.lexsort((values, nets))
    nets, others, values = nets[order], others[order], values[order]
    last = np.concatenate((np.flatnonzero(np.diff(nets)), [len(nets) - 1]))
    best[nets[last]] = values[last]
    partner[nets[last]] = others[last]
    return best, partner


# REPORT
def describe(trees, net, source_pins, lanes):
    ends = trees.ends(net)
    for inst, pin in ends:
        if inst == "PIN":
            return f"port {pin}"
    for inst, pin in ends:
        if inst in lanes:
            return f"{inst} {pin}"
    for inst, pin in ends:
        if pin in source_pins:
            return re.sub(r"\$_.*", "", inst.replace("\\", ""))
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--macro", default="vpu_lane")
    parser.add_argument("--data-pins", default=r"shf_(in|out)(_be)?")
    parser.add_argument("--control-pins", default=r"ctl_\w+")
    parser.add_argument("--control-sources", default=r"u_sequencer\.ctl_",
                        help="registers whose outputs carry the control words to the strip")
    parser.add_argument("--source-pins", default="Q,QN")
    parser.add_argument("--repeaters", default=r"(BUF|HB\d|INV)", help="masters that pass one bit on")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--thresholds", default="50,100,200")
    parser.add_argument("--pairs", type=int, default=5, help="longest pairs listed for each class")
    parser.add_argument("--nets-csv", help="per net and layer, the longest run and its partner")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    # Read and classify
    began = time.time()
    source_pins = set(args.source_pins.split(","))
    try:
        routing, tech_vias = read_tech(args.tech_lef)
        lane_pins, lane_size = read_macro(args.lane_lef, args.macro)
        design = read_def(args.def_file, routing, tech_vias)
        trees = Trees(design, args.repeaters)
        members_of, classes, data_pins, control_pins, lanes = classify(
            design, trees, args.macro, lane_pins, args.data_pins, args.control_pins,
            args.control_sources, source_pins)
    except (ParseError, ValueError, IndexError) as error:
        sys.exit(f"parallel_runs: {args.def_file}: cannot parse: {error}")
    parsed = time.time() - began
    names, units = design.names, design.units

    layers = [layer for layer in args.layers.split(",") if layer]
    for layer in layers:
        if layer not in routing:
            sys.exit(f"parallel_runs: layer {layer} is not a routing layer of {args.tech_lef}")
    thresholds = [float(value) for value in args.thresholds.split(",")]
    keep = np.array([use not in ("POWER", "GROUND") for use in design.uses], dtype=bool)
    routed = np.zeros(len(names), dtype=bool)
    for arrays in design.wires.store.values():
        if len(arrays[3]):
            routed[np.frombuffer(arrays[3], dtype=np.int32)] = True

    # Runs by layer
    results = {}
    shorts = {}
    for layer in layers:
        pitch = round(routing[layer][1] * units)
        pieces, shorts[layer] = layer_runs(design.wires.store[layer], pitch, keep)
        pairs = pair_totals(pieces)
        results[layer] = {
            "pitch": pitch,
            "pieces": pieces,
            "pairs": pairs,
            "summed": net_longest(pairs, len(names), "sum"),
            "single": net_longest(pairs, len(names), "single"),
        }
    elapsed = time.time() - began
    # The walk along two tracks assumes that wires of two nets never overlap on one track.
    for layer, count in shorts.items():
        if count:
            print(f"parallel_runs: warning: {count} overlapping wires of two nets on {layer}, "
                  "runs there can be missed", file=sys.stderr)
    left_out = {layer: len(arrays[0]) for layer, arrays in design.wires.store.items() if layer not in layers}

    def microns(value):
        return value / units

    title = args.label or args.def_file
    print(f"# parallel runs at one pitch on {title} (generated by scripts/parallel_runs.py)")
    print(f"# DEF units {units}/um, {len(names)} nets, {int(routed.sum())} routed, lanes {', '.join(sorted(lanes))}")
    print("# pitches: " + ", ".join(f"{layer} {microns(results[layer]['pitch']):.3f} um" for layer in layers))
    print(f"# strip data pins: {', '.join(sorted(data_pins))}")
    print(f"# control pins: {len(control_pins)} ctl fields, inputs of the lane")
    print(f"# control sources: {args.control_sources} ({args.source_pins})")
    print(f"# wires against the preferred direction left out: {design.wires.jogs}")
    print("# wires on other layers left out: " + ", ".join(f"{layer} {count}" for layer, count in left_out.items()))
    print("# overlapping wires of two nets on one track: "
          + ", ".join(f"{layer} {shorts[layer]}" for layer in layers))
    print(f"# read {parsed:.1f} s, total {elapsed:.1f} s")
    print()

    # Nets by their longest run
    labels = "  ".join(f"{'>' + format(value, 'g'):>5}" for value in thresholds)
    header = f"{'class':<19} {'layer':<5} {'nets':>6} {'w/run':>6} {'longest':>9}  {labels}  pair"
    for measure in ("summed", "single"):
        print(f"## nets by their longest {measure} run with one neighbour (um)")
        print(header)
        for label, mask in members_of.items():
            members = mask & routed & keep
            count = int(members.sum())
            overall = np.zeros(len(names), dtype=np.int64)
            overall_partner = np.full(len(names), -1, dtype=np.int64)
            rows = []
            for layer in layers:
                figure, partner = results[layer][measure]
                better = figure > overall
                overall = np.where(better, figure, overall)
                overall_partner = np.where(better, partner, overall_partner)
                rows.append((layer, figure, partner))
            rows.insert(0, ("any", overall, overall_partner))
            for layer, figure, partner in rows:
                values = np.where(members, figure, 0)
                with_run = int(np.count_nonzero(values > 0))
                top = int(np.argmax(values))
                counts = "  ".join(f"{int(np.count_nonzero(values > value * units)):>5}" for value in thresholds)
                pair = f"{names[top]} / {names[partner[top]]} ({classes[partner[top]]})" if values[top] else "--"
                print(f"{label:<19} {layer:<5} {count:>6} {with_run:>6} {microns(values[top]):>9.2f}  {counts}  {pair}")
        print()

    # Longest pairs of each class
    print(f"## longest {args.pairs} pairs of each class by summed run (um), with the longest piece")
    for label, mask in members_of.items():
        members = mask & routed & keep
        found = []
        for layer in layers:
            pairs = results[layer]["pairs"]
            if pairs is None:
                continue
            inside = np.flatnonzero(members[pairs["first"]] | members[pairs["second"]])
            best = inside[np.argsort(pairs["sum"][inside])[::-1][:args.pairs]]
            found.extend((int(pairs["sum"][index]), layer, int(index)) for index in best)
        print(label)
        for total, layer, index in sorted(found, reverse=True)[:args.pairs]:
            pairs, pieces = results[layer]["pairs"], results[layer]["pieces"]
            first, second = int(pairs["first"][index]), int(pairs["second"][index])
            own = np.flatnonzero((pieces["first"] == first) & (pieces["second"] == second))
            piece = own[np.argmax(pieces["length"][own])]
            track = microns(pieces["track"][piece])
            start = microns(pieces["start"][piece])
            end = start + microns(pieces["length"][piece])
            along, across = ("x", "y") if routing[layer][0] == "HORIZONTAL" else ("y", "x")
            print(f"  {layer} {microns(total):7.2f} {microns(pairs['single'][index]):7.2f}  "
                  f"{names[first]} ({describe(trees, first, source_pins, lanes)}) / "
                  f"{names[second]} ({describe(trees, second, source_pins, lanes)})  "
                  f"{across} {track:.3f}, {along} {start:.2f} to {end:.2f}")
    print()

    # Runs over the lane outlines
    outlines = []
    for lane in sorted(lanes):
        if lane not in design.places:
            sys.exit(f"parallel_runs: {lane} is not placed")
        x, y, orient = design.places[lane]
        width, height = (round(value * units) for value in lane_size)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        outlines.append((x, y, x + width, y + height))
    over = np.zeros(len(names), dtype=np.int64)
    over_piece = {}
    for layer in layers:
        pieces, pitch = results[layer]["pieces"], results[layer]["pitch"]
        horizontal = routing[layer][0] == "HORIZONTAL"
        clipped = np.zeros(len(pieces["length"]), dtype=np.int64)
        for x_low, y_low, x_high, y_high in outlines:
            across_low, across_high, along_low, along_high = (
                (y_low, y_high, x_low, x_high) if horizontal else (x_low, x_high, y_low, y_high))
            inside = (pieces["track"] >= across_low) & (pieces["track"] + pitch <= across_high)
            start = np.maximum(pieces["start"], along_low)
            end = np.minimum(pieces["start"] + pieces["length"], along_high)
            clipped = np.maximum(clipped, np.where(inside, np.maximum(end - start, 0), 0))
        for side in ("first", "second"):
            np.maximum.at(over, pieces[side], clipped)
        over_piece[layer] = clipped
    print("## longest single run over a lane outline (um)")
    print(f"{'class':<19} {'nets':>6} {'w/run':>6} {'longest':>9}  {labels}  pair")
    for label, mask in members_of.items():
        members = mask & routed & keep
        values = np.where(members, over, 0)
        counts = "  ".join(f"{int(np.count_nonzero(values > value * units)):>5}" for value in thresholds)
        pair = "--"
        top = int(np.argmax(values))
        for layer in layers:
            pieces = results[layer]["pieces"]
            hits = np.flatnonzero(((pieces["first"] == top) | (pieces["second"] == top))
                                  & (over_piece[layer] == values[top]))
            if values[top] and len(hits):
                piece = hits[0]
                pair = f"{layer} {names[pieces['first'][piece]]} / {names[pieces['second'][piece]]}"
                break
        print(f"{label:<19} {int(members.sum()):>6} {int(np.count_nonzero(values > 0)):>6} "
              f"{microns(values[top]):>9.2f}  {counts}  {pair}")
    print()

    if args.nets_csv:
        with open(args.nets_csv, "w") as handle:
            handle.write("net,class,layer,partner,partner_class,summed_um,single_um\n")
            for layer in layers:
                summed, partner = results[layer]["summed"]
                single, _ = results[layer]["single"]
                for net in np.flatnonzero(summed > 0).tolist():
                    handle.write(f"{names[net]},{classes[net]},{layer},{names[partner[net]]},"
                                 f"{classes[partner[net]]},{microns(summed[net]):.3f},{microns(single[net]):.3f}\n")


if __name__ == "__main__":
    main()
