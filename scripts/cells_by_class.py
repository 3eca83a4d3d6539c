#!/usr/bin/env python3
"""Placed cells of a final DEF by class, and the layout's added cells by the nets that carry them."""
import argparse
import collections
import re
import sys

# CLASSES BY INSTANCE NAME
# The layout names the cells that it adds by their purpose. Everything else
# came from synthesis or from the flow's own scan and clock scripts.
ADDED = [
    ("slew repair", r"load_slew\d"),
    ("hold", r"hold\d"),
    ("timing repair", r"(rebuffer|remap|max_length|split|clone_?)\d"),
    ("port buffer", r"(port_buffer|input|output)\d"),
    ("clock", r"(clkbuf_|clkload|clkgate|strip_delay|clock_delay)"),
]
PHYSICAL = r"(FILLER|TAP_|TAP\d|PHY_|PHY\d)"
PHYSICAL_MASTERS = r"(FILLER|DECAP|TAPCELL)"
# Cone and cut-point cells of the cycle count ECO, which its plan names.
ECO_PATCH = r"eco_(cone|cut|tie)_"
MACRO_MASTERS = r"(fakeram|vpu_lane$)"
BUFFER_MASTERS = r"(BUF|HB\d|INV)"

# NET GROUPS
# A chain of added buffers is followed to the cells or ports at its ends,
# and the ends name the group.
LANE_PIN_GROUPS = [
    ("shifter data", r"shf_(in|out)"),
    ("control words", r"ctl_|lane_id"),
    ("scan enable", r"scan_en"),
    ("resets", r"rst"),
    ("scan chains", r"scan_(in|out)"),
]
PORT_GROUPS = LANE_PIN_GROUPS


def parse_def(path):
    masters = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
                statement = []
                continue
            if words[0] == "END":
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if ";" not in words:
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    masters[statement[1]] = statement[2]
                else:
                    text = " ".join(statement[2:])
                    text = text.split(" + ")[0]
                    nets[statement[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
            statement = []
    if not masters or not nets:
        sys.exit(f"{path}: no COMPONENTS or NETS section read")
    return masters, nets


def cell_class(name, master):
    if re.match(PHYSICAL, name) or re.match(PHYSICAL_MASTERS, master):
        return "physical"
    if re.match(ECO_PATCH, name):
        return "ECO patch"
    if re.search(MACRO_MASTERS, master):
        return "macro"
    for label, pattern in ADDED:
        if re.match(pattern, name):
            return label
    return "synthesized"


def group_of(ends, masters):
    """Net group of the far ends of a buffer chain: (instance, pin) pairs."""
    for inst, pin in ends:
        master = masters.get(inst, "")
        if inst == "PIN":
            for label, pattern in PORT_GROUPS:
                if re.match(pattern, pin):
                    return label
        elif master == "vpu_lane":
            for label, pattern in LANE_PIN_GROUPS:
                if re.match(pattern, pin):
                    return label
            return "lane ports, other"
        elif master.startswith("fakeram"):
            return "macro inputs"
    for inst, pin in ends:
        if inst == "PIN":
            return "ports, other"
        if re.match(r"(rst|scan_en)", inst) or "rst" in inst.split(".")[-1]:
            return "resets"
    return "internal logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    masters, nets = parse_def(args.def_file)
    classes = {name: cell_class(name, master) for name, master in masters.items()}

    # Connectivity of the added buffers: the net on A and the net on Y.
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    added = {name for name, label in classes.items() if label not in ("synthesized", "ECO patch", "macro", "physical")}

    def far_ends(inst, seen):
        """Non-buffer ends on both sides of a chain of added buffers."""
        ends = []
        for pin in ("A", "Y"):
            net = pin_net.get((inst, pin))
            if net is None:
                continue
            for other, other_pin in nets[net]:
                if other == inst and other_pin == pin:
                    continue
                if other in added and re.match(BUFFER_MASTERS, masters.get(other, "")) and other not in seen:
                    seen.add(other)
                    ends.extend(far_ends(other, seen))
                else:
                    ends.append((other, other_pin))
        return ends

    counts = collections.Counter(classes.values())
    placed = sum(count for label, count in counts.items() if label not in ("physical", "macro"))
    title = args.label or args.def_file
    print(f"# cells of {title} by class (generated by scripts/cells_by_class.py)")
    print(f"{'class':<16} {'cells':>8}")
    for label in ["synthesized", "ECO patch", "slew repair", "hold", "timing repair", "port buffer", "clock"]:
        print(f"{label:<16} {counts.get(label, 0):>8}")
    added_total = sum(counts.get(label, 0) for label, _ in ADDED)
    print(f"{'added':<16} {added_total:>8}")
    print(f"{'placed':<16} {placed:>8}")
    print(f"{'macros':<16} {counts.get('macro', 0):>8}")
    print(f"{'physical':<16} {counts.get('physical', 0):>8}")

    groups = collections.defaultdict(collections.Counter)
    for name in sorted(added):
        label = classes[name]
        if label == "clock":
            continue
        if not re.match(BUFFER_MASTERS, masters[name]):
            groups[label]["sized or rebuilt logic"] += 1
            continue
        groups[label][group_of(far_ends(name, {name}), masters)] += 1
    # Hold buffers by the pin at the end of their chain.
    endpoints = collections.Counter()
    for name in sorted(added):
        if classes[name] != "hold":
            continue
        net = pin_net.get((name, "Y"))
        seen = {name}
        frontier = [name]
        sinks = []
        while frontier:
            inst = frontier.pop()
            for other, other_pin in nets.get(pin_net.get((inst, "Y")), []):
                if other == inst:
                    continue
                if other in added and re.match(BUFFER_MASTERS, masters.get(other, "")) and other not in seen:
                    seen.add(other)
                    frontier.append(other)
                else:
                    sinks.append((other, other_pin))
        kinds = set()
        for other, other_pin in sinks:
            master = masters.get(other, "")
            if other == "PIN":
                kinds.add("output port")
            elif master.startswith("fakeram"):
                kinds.add("macro input")
            elif master == "vpu_lane":
                kinds.add("lane pin")
            elif other_pin == "SI":
                kinds.add("scan input of a flop")
            elif master.startswith(("SDF", "DFF")):
                kinds.add("data input of a flop")
            else:
                kinds.add("other")
        endpoints[" and ".join(sorted(kinds)) or "none"] += 1

    print()
    print(f"# added cells by the nets that carry them")
    print(f"{'class':<16} {'net group':<24} {'cells':>8}")
    for label, _ in ADDED:
        for group, count in groups[label].most_common():
            print(f"{label:<16} {group:<24} {count:>8}")

    print()
    print(f"# hold buffers by the pin at the end of their chain")
    for kind, count in endpoints.most_common():
        print(f"{kind:<41} {count:>8}")


if __name__ == "__main__":
    main()
