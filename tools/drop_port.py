import re
import sys

source, target = sys.argv[1:3]
ports = sys.argv[3:]

with open(source) as handle:
    text = handle.read()

for port in ports:
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{port};", text)
    if count != 1:
        sys.exit(f"drop_port: {source} declares output {port} {count} times")
    header = re.compile(r"(module\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match[2].split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not in the port list of {source}")
    names.remove(port)
    text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

with open(target, "w") as handle:
    handle.write(text)
