#!/usr/bin/env python3
"""Plan of the cycle count ECO: the cells to add to the routed top and how they connect."""
import argparse
import re
import sys

FLOP_MASTER = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(\w+)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(.*?)\s*\[(\d+)\]$")


class PlanError(Exception):
    pass


# NETLIST READER
# The synthesized netlists hold port and wire declarations and one cell per
# statement, with named pin connections of single bits.
def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    pattern = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{};,.:=#])")
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            rest = text[position:].strip()
            if not rest:
                break
            raise PlanError(f"netlist text not understood near: {rest[:60]!r}")
        position = match.end()
        yield match.group(1)


def net_name(parts):
    name = parts[0]
    if name.startswith("\\"):
        name = name[1:]
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{name}[{parts[2]}]"
    if len(parts) == 1:
        return name
    raise PlanError(f"connection {' '.join(parts)} is not a single bit")


def read_netlist(path, top, skip_assigns=False):
    with open(path) as channel:
        words = list(tokens(channel.read()))
    modules = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        name = words[index + 1]
        end = words.index("endmodule", index)
        modules[name] = words[index + 2:end]
        index = end + 1
    if top not in modules:
        raise PlanError(f"{path}: no module {top}")
    body = modules[top]
    ports = {}
    cells = {}
    index = body.index(";") + 1
    while index < len(body):
        word = body[index]
        if word in ("input", "output", "inout", "wire"):
            end = body.index(";", index)
            declaration = body[index + 1:end]
            width = None
            if declaration and declaration[0] == "[":
                width = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in [word for word in declaration if word != ","]:
                name = name.lstrip("\\")
                if word != "wire":
                    ports[name] = (word, width)
            index = end + 1
            continue
        if word == "assign":
            if not skip_assigns:
                raise PlanError(f"{path}: assign statements are not expected in a mapped netlist")
            index = body.index(";", index) + 1
            continue
        master = word
        instance = body[index + 1].lstrip("\\")
        if body[index + 2] != "(":
            raise PlanError(f"{path}: cell {instance} of {master} not understood")
        pins = {}
        index += 3
        while body[index] != ")":
            if body[index] == ",":
                index += 1
                continue
            if body[index] != ".":
                raise PlanError(f"{path}: cell {instance}: pin list not understood at {body[index]}")
            pin = body[index + 1]
            close = index + 3
            depth = 0
            while depth or body[close] != ")":
                depth += {"{": 1, "}": -1}.get(body[close], 0)
                close += 1
            parts = body[index + 3:close]
            if parts and parts[0] == "{":
                # A bus pin of a macro or lane, never part of a copied cone.
                pins[pin] = "{bus}"
            elif parts:
                pins[pin] = constant(parts) or net_name(parts)
            index = close + 1
        if body[index + 1] != ";":
            raise PlanError(f"{path}: cell {instance} does not end with a semicolon")
        cells[instance] = (master, pins)
        index += 2
    return ports, cells


def constant(parts):
    if len(parts) == 1 and re.match(r"^1'b[01]$", parts[0]):
        return "1'b" + parts[0][-1]
    return None


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{bit}]"] = direction
    return bits


# PIN DIRECTIONS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions.setdefault(macro, {})[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def base_name(instance):
    return SUFFIX.sub("", instance)


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


# CONES OF THE NEW REGISTERS
# Every register of the new synthesis whose name the start netlist lacks is
# new. Its D cone is copied back to registers, ports and constants. The cone
# may not reach a macro, a lane or a clock gate.
def plan_cones(new_cells, new_ports, start_registers, directions):
    drivers = {}
    for instance, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "OUTPUT" and not net.startswith("1'b"):
                drivers[net] = (instance, pin)
    port_directions = port_bits(new_ports)

    new_flops = []
    for instance, (master, pins) in sorted(new_cells.items()):
        if is_flop(master) and base_name(instance) not in start_registers:
            if not FLOP_MASTER.match(master):
                raise PlanError(f"new register {instance} is a {master}, which has no scan twin here")
            new_flops.append(instance)
    if not new_flops:
        raise PlanError("the new synthesis holds no register that the start lacks")
    new_flop_set = set(new_flops)

    gates = []
    seen = set()
    boundary = {}
    pending = [new_cells[flop][1]["D"] for flop in new_flops]
    while pending:
        net = pending.pop()
        if net in boundary or net in seen:
            continue
        if net.startswith("1'b"):
            boundary[net] = ["tie", net[-1]]
            continue
        if port_directions.get(net) == "input":
            boundary[net] = ["port", net]
            continue
        if net not in drivers:
            raise PlanError(f"net {net} in a new register's cone has no driver")
        instance, pin = drivers[net]
        master, pins = new_cells[instance]
        if is_flop(master):
            if instance in new_flop_set:
                boundary[net] = ["new", net]
            else:
                boundary[net] = ["reg_out", base_name(instance), pin]
            continue
        if master.startswith(("ICG", "fakeram", "vpu_lane")):
            raise PlanError(f"a new register's cone reaches {instance} ({master})")
        seen.add(net)
        gates.append(instance)
        for input_pin, input_net in pins.items():
            if directions.get(master, {}).get(input_pin) == "INPUT":
                pending.append(input_net)
    return new_flops, sorted(set(gates)), boundary


def clock_siblings(new_cells, new_flops, start_registers):
    by_net = {}
    for instance, (master, pins) in new_cells.items():
        if is_flop(master) and base_name(instance) in start_registers and "CLK" in pins:
            by_net.setdefault(pins["CLK"], []).append(base_name(instance))
    siblings = {}
    for flop in new_flops:
        net = new_cells[flop][1]["CLK"]
        if net not in by_net:
            raise PlanError(f"no start register shares the clock net {net} of {flop}")
        names = sorted(by_net[net])
        axil = [name for name in names if name.startswith("u_axil.")]
        siblings[flop] = axil or names
    return siblings


# CUT POINTS
# The patch module's ports are bound to the start design by the binding
# table: each line is PORT KIND NAME, bitwise for a bus.
def read_binding(path):
    binding = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 3 or words[1] not in ("d_net", "d_pin", "port", "reg_out", "new_out"):
                raise PlanError(f"{path}:{number}: line not understood: {line}")
            binding[words[0]] = (words[1], words[2])
    return binding


def bind_bit(port_bit, binding, new_by_base):
    match = BIT.match(port_bit)
    port, bit = (match.group(1), match.group(2)) if match else (port_bit, None)
    if port not in binding:
        raise PlanError(f"patch port {port} has no binding")
    kind, name = binding[port]
    target = f"{name}[{bit}]" if bit is not None else name
    if kind == "port":
        return ["port", target]
    if kind == "reg_out":
        return ["reg_out", target, "QN"]
    if kind == "new_out":
        if target not in new_by_base:
            raise PlanError(f"patch port {port_bit} names {target}, which is not a new register")
        return ["new", new_by_base[target]]
    return [kind, target]


# PLAN FILE
def tcl_word(text):
    if re.match(r"^[\w.\[\]$:/-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) if isinstance(item, str) else "{" + tcl_list(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--top", default="vpu_top")
    parser.add_argument("--patch", required=True, help="synthesized netlist of the cut-point logic")
    parser.add_argument("--patch-top", default="cycle_count_cut_points")
    parser.add_argument("--binding", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    _, start_cells = read_netlist(args.start, args.top, skip_assigns=True)
    start_registers = {base_name(name) for name, (master, _) in start_cells.items() if is_flop(master)}
    new_ports, new_cells = read_netlist(args.new, args.top)
    for instance, (master, _) in new_cells.items():
        if master not in directions and not master.startswith(("fakeram", "vpu_lane")):
            raise PlanError(f"no LEF pin directions for {master} of {instance}")

    new_flops, gates, boundary = plan_cones(new_cells, new_ports, start_registers, directions)
    siblings = clock_siblings(new_cells, new_flops, start_registers)
    new_by_base = {}
    for flop in new_flops:
        new_by_base[base_name(flop)] = new_cells[flop][1]["QN"]

    # New nets and cells are numbered in the order of the plan.
    names = {}

    def new_net(key):
        if key not in names:
            names[key] = f"eco_net_{len(names)}"
        return names[key]

    def reference(net):
        if net in boundary and boundary[net][0] != "new":
            return boundary[net]
        return ["net", new_net(("cone", net))]

    lines = ["# Written by eco/patch_plan.py; not to be edited.", ""]
    cells = []
    for flop in new_flops:
        master, pins = new_cells[flop]
        drive, flavour = FLOP_MASTER.match(master).groups()
        cells.append([flop, f"SDFHx{drive}_ASAP7_75t_{flavour}", "flop",
                      ["D", reference(pins["D"]), "QN", reference(pins["QN"])]])
    for number, gate in enumerate(gates):
        master, pins = new_cells[gate]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, reference(net)]
        cells.append([f"eco_cone_{number}", master, "gate", connections])

    # Cut-point cells, with their ports bound to the start design.
    patch_ports, patch_cells = read_netlist(args.patch, args.patch_top)
    binding = read_binding(args.binding)
    patch_bits = port_bits(patch_ports)
    bound = {bit: bind_bit(bit, binding, new_by_base) for bit in patch_bits}
    rewires = []
    for bit, direction in sorted(patch_bits.items()):
        kind = bound[bit]
        if direction == "output":
            if kind[0] != "d_pin":
                raise PlanError(f"patch output {bit} must be bound to a D pin")
            rewires.append([kind[1], new_net(("cut", bit))])
        elif kind[0] == "d_pin":
            raise PlanError(f"patch input {bit} is bound to a D pin")
    for number, (instance, (master, pins)) in enumerate(sorted(patch_cells.items())):
        if is_flop(master) or master not in directions:
            raise PlanError(f"patch cell {instance} of {master} is not a plain gate of the kit")
        connections = []
        for pin, net in sorted(pins.items()):
            if net.startswith("1'b"):
                ref = ["tie", net[-1]]
            elif net in patch_bits and patch_bits[net] != "output":
                ref = bound[net]
                if ref[0] == "new":
                    ref = ["net", new_net(("cone", ref[1]))]
            else:
                ref = ["net", new_net(("cut", net))]
            connections += [pin, ref]
        cells.append([f"eco_cut_{number}", master, "gate", connections])

    lines.append("set plan_cells {")
    for cell in cells:
        lines.append("  {" + tcl_list(cell) + "}")
    lines.append("}")
    lines.append("set plan_rewires {")
    for register, net in rewires:
        lines.append("  {" + tcl_list([register, net]) + "}")
    lines.append("}")
    lines.append("set plan_clocks {")
    for flop in new_flops:
        lines.append("  {" + tcl_list([flop, siblings[flop]]) + "}")
    lines.append("}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"patch plan: {len(new_flops)} new registers, {len(gates)} cone cells, "
          f"{len(patch_cells)} cut-point cells, {len(rewires)} D pins rewired, "
          f"{sum(1 for ref in boundary.values() if ref[0] != 'new')} boundary nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PlanError, OSError, ValueError) as error:
        print(f"patch_plan: {error}", file=sys.stderr)
        sys.exit(1)
