import json
import sys

top, ports_file, stub_file = sys.argv[1:4]

with open(ports_file) as handle:
    modules = json.load(handle)["modules"]
if top not in modules:
    sys.exit(f"lane_stub: {ports_file} has no module {top}")

lines = []
for name, port in modules[top]["ports"].items():
    direction = {"input": "input", "output": "output", "inout": "inout"}[port["direction"]]
    width = len(port["bits"])
    offset = port.get("offset", 0)
    if port.get("upto"):
        sys.exit(f"lane_stub: {top}.{name} is declared low to high")
    span = f"[{offset + width - 1}:{offset}] " if width > 1 or offset else ""
    lines.append(f"    {direction} wire {span}{name}")

with open(stub_file, "w") as handle:
    handle.write(f"// Ports of the hardened block {top}, without its logic.\n")
    handle.write(f"module {top} (\n")
    handle.write(",\n".join(lines))
    handle.write("\n);\nendmodule\n")
