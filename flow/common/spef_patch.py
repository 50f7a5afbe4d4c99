#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Replace the named nets of a SPEF by star RC estimates from pin positions.")
parser.add_argument("spef")
parser.add_argument("pins", help="TSV: net, signal type, instance, pin, I or O, x and y in um, master")
parser.add_argument("out")
parser.add_argument("--clock-rc", type=float, nargs=2, default=(35.0, 0.20), help="ohm and fF per um")
parser.add_argument("--signal-rc", type=float, nargs=2, default=(32.0, 0.20), help="ohm and fF per um")
parser.add_argument("--rename", help="TSV: net, old instance, old pin, new instance, new pin, new master; "
                    "the net keeps its extracted wire, with the new pin standing in for the old one "
                    "(a net may have several lines)")
arguments = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([.$\[\]/])", r"\\\1", name)


nets = defaultdict(list)
kinds = {}
with open(arguments.pins) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            sys.exit(f"spef_patch: bad line in {arguments.pins}: {line.strip()}")
        net, kind, inst, pin, direction, x, y, master = fields
        kinds[net] = kind
        nets[net].append((inst, pin, direction, float(x), float(y), master))

renames = {}
if arguments.rename:
    with open(arguments.rename) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"spef_patch: bad line in {arguments.rename}: {line.strip()}")
            renames.setdefault(fields[0], []).append(fields[1:])

keys = {}
touched = None
renamed = None
renaming = None
done_renames = 0
dropped = 0
skipping = False
in_map = False
with open(arguments.spef) as source, open(arguments.out, "w") as out:
    for line in source:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
            in_map = False
        if in_map:
            match = re.match(r"^\*(\d+)\s+(\S+)", line)
            if match:
                keys[plain(match.group(2))] = "*" + match.group(1)
        if line.startswith("*D_NET"):
            if touched is None:
                touched = {keys.get(plain(net), escape(plain(net))) for net in nets}
                renamed = {keys.get(plain(net), escape(plain(net))): value for net, value in renames.items()}
            skipping = line.split()[1] in touched
            renaming = None if skipping else renamed.get(line.split()[1])
            if renaming:
                # Each old pin: its pattern, the new pin, its master, and whether it was met.
                subs = []
                for old_inst, old_pin, new_inst, new_pin, new_master in renaming:
                    old_ref = f"{keys.get(plain(old_inst), escape(plain(old_inst)))}:{old_pin}"
                    new_ref = f"{escape(plain(new_inst))}:{new_pin}"
                    pattern = re.compile(r"(?<!\S)" + re.escape(old_ref) + r"(?=\s|$)")
                    subs.append([old_ref, pattern, new_ref, new_master, False])
                renaming_net = line.split()[1]
        if renaming and not skipping:
            if line.startswith("*END"):
                for old_ref, _, _, _, found in subs:
                    if not found:
                        sys.exit(f"spef_patch: {old_ref} not found in the net {renaming_net}")
                renaming = None
                done_renames += 1
            else:
                for sub in subs:
                    old_ref, pattern, new_ref, new_master, _ = sub
                    changed = pattern.sub(new_ref, line)
                    if changed != line:
                        sub[4] = True
                        if changed.startswith("*I "):
                            changed = re.sub(r"\*D \S+", f"*D {new_master}", changed)
                        line = changed
        if skipping:
            if line.startswith("*END"):
                skipping = False
                dropped += 1
            continue
        out.write(line)

    written = 0
    for net, pins in nets.items():
        drivers = [pin for pin in pins if pin[2] == "O"]
        loads = [pin for pin in pins if pin[2] == "I"]
        if len(drivers) != 1 or not loads:
            continue
        ohms, femtofarads = arguments.clock_rc if kinds[net] == "CLOCK" else arguments.signal_rc

        def ref(pin):
            return f"{keys.get(plain(pin[0]), escape(plain(pin[0])))}:{pin[1]}"

        driver = drivers[0]
        lengths = [max(1.0, abs(load[3] - driver[3]) + abs(load[4] - driver[4])) for load in loads]
        total = sum(lengths) * femtofarads * 1e-3
        out.write(f"\n*D_NET {keys.get(plain(net), escape(plain(net)))} {total:.6g}\n*CONN\n")
        for pin in pins:
            out.write(f"*I {ref(pin)} {pin[2]} *D {pin[5]}\n")
        out.write("*CAP\n")
        out.write(f"1 {ref(driver)} {sum(lengths) * femtofarads * 0.5e-3:.6g}\n")
        for index, (load, length) in enumerate(zip(loads, lengths), start=2):
            out.write(f"{index} {ref(load)} {length * femtofarads * 0.5e-3:.6g}\n")
        out.write("*RES\n")
        for index, (load, length) in enumerate(zip(loads, lengths), start=1):
            out.write(f"{index} {ref(driver)} {ref(load)} {length * ohms:.6g}\n")
        out.write("*END\n")
        written += 1

if done_renames != len(renames):
    sys.exit(f"spef_patch: {done_renames} of {len(renames)} nets to rename found in {arguments.spef}")
print(f"spef_patch: {dropped} nets taken out, {written} estimated from {len(nets)} touched, {done_renames} renamed")
