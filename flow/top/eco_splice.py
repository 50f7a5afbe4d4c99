#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Put the routed nets of one DEF into another in place of the same nets.")
parser.add_argument("design", help="DEF with every net, the named ones unrouted")
parser.add_argument("routed", help="DEF in which the named nets are routed")
parser.add_argument("nets", help="one net name a line")
parser.add_argument("out")
arguments = parser.parse_args()


def net_entries(path):
    """The NETS section's entries by net name, and the file's lines around them."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            current = match.group(1)
            order.append(current)
            entries[current] = []
        entries[current].append(line)
    return lines, start, end, entries, order


with open(arguments.nets) as handle:
    wanted = {line.strip() for line in handle if line.strip()}


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name) if "\\" not in name else name


lines, start, end, entries, order = net_entries(arguments.design)
_, _, _, routed, _ = net_entries(arguments.routed)
replaced = 0
for name in wanted:
    key = name if name in entries else def_name(name)
    if key not in entries or key not in routed:
        sys.exit(f"eco_splice: net {name} missing from {'the design' if key not in entries else 'the routed DEF'}")
    if not any("ROUTED" in line for line in routed[key]):
        if sum(line.count("(") for line in routed[key][:1]) > 1:
            sys.exit(f"eco_splice: net {name} has no wiring in the routed DEF")
    entries[key] = routed[key]
    replaced += 1

with open(arguments.out, "w") as out:
    out.writelines(lines[:start + 1])
    for name in order:
        out.writelines(entries[name])
    out.writelines(lines[end:])
print(f"eco_splice: {replaced} nets routed from {arguments.routed}")
