import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], metavar="NAME")
args = parser.parse_args()

text = open(args.source).read()

# TOP MODULE
header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"eqcheck_netlist.py: no module {args.top} in {args.source}")
end = text.find("\nendmodule", header.end())
if end < 0:
    sys.exit(f"eqcheck_netlist.py: module {args.top} has no end in {args.source}")
body = text[header.end():end]

# PORT LIST
ports = [port.strip() for port in header.group(1).split(",")]
for name in args.remove_port:
    if name not in ports:
        sys.exit(f"eqcheck_netlist.py: {args.top} has no port {name}")
kept = [port for port in ports if port not in args.remove_port]
new_header = text[header.start():header.start(1)] + ",\n    ".join(kept) + ");"

# DECLARATIONS
# A port that also has a wire declaration only loses its output line.
for name in args.remove_port:
    output = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
    if not output.search(body):
        sys.exit(f"eqcheck_netlist.py: {name} is not declared as an output of {args.top}")
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(name) + r"\s*;", re.M)
    if wire.search(body):
        body = output.sub("", body, count=1)
    else:
        body = output.sub(lambda match: f"{match.group(1)}wire {match.group(2) or ''}{name};", body, count=1)

with open(args.target, "w") as out:
    out.write(text[:header.start()] + new_header + body + text[end:])
