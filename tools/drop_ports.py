"""Netlist copy without some output ports, for the equivalence checker."""
import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

# Take the ports out of the first module's header.
header = re.search(r"\bmodule\s+\S+\s*\(([^;]*)\)\s*;", text)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declare them as wires, so that their drivers stay.
for name in names:
    text = re.sub(r"^(\s*)output(\s[^;]*\b%s\s*;)" % re.escape(name), r"\1wire\2", text, flags=re.M)

sys.stdout.write(text)
print(f"drop_ports: removed {', '.join(sorted(names))}", file=sys.stderr)
