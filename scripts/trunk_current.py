#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import openroad_query  # noqa: E402


class TrunkError(Exception):
    pass


# TREE NETS
# From the clock port down through buffers, every net whose loads are all buffers: the trunk, the spines and the
# branches down to the nets that feed the leaf buffers. The routed width of each path comes from the layer, or from
# its rule where the router used a wider one.
TREE = r"""
set block [ord::get_db_block]
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
    error "no port $port_name"
}
set units [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        puts [format "LAYER %s %.4f" [$layer getName] [expr {double([$layer getWidth]) / $units}]]
    }
}
set nets [list [$port getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver port
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffers {}
    foreach iterm $loads {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffers $iterm
        }
    }
    if {![llength $loads] || [llength $buffers] < [llength $loads]} continue
    puts "NET [$net getName] $driver [llength $loads] [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]"
    foreach iterm $buffers {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
            lappend nets $out
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "UNROUTED [$net getName]"
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set lengths {}
    set point ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
            set point ""
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set width [[$decoder getRule] getWidth]
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            set width [$layer getWidth]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$point ne ""} {
                set step [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
                dict incr lengths "[$layer getName] $width" $step
            }
            set point $next
        }
    }
    dict for {key length} $lengths {
        lassign $key name width
        puts [format "WIRE %s %s %.4f %.3f" [$net getName] $name [expr {double($width) / $units}] [expr {double($length) / $units}]]
    }
}
"""


def tree_nets(odb, port, build):
    nets = {}
    defaults = {}
    unrouted = []
    for line in openroad_query.query(odb, f"set port_name {port}\n" + TREE, build):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) == 3:
            defaults[fields[1]] = float(fields[2])
        elif fields[:1] == ["NET"] and len(fields) == 4 + int(fields[3]):
            nets[fields[1]] = {"driver": fields[2], "fanout": int(fields[3]), "loads": fields[4:], "wires": []}
        elif fields[:1] == ["WIRE"] and len(fields) == 5:
            nets[fields[1]]["wires"].append((fields[2], float(fields[3]), float(fields[4])))
        elif fields[:1] == ["UNROUTED"]:
            unrouted.append(fields[1])
    if not nets:
        raise TrunkError(f"no tree nets below port {port} in {odb}")
    if unrouted:
        raise TrunkError(f"{len(unrouted)} tree nets have no routed wire, first {unrouted[0]}")
    return nets, defaults


def plain(name):
    return name.replace("\\", "")


# SPEF
# Total capacitance of each wanted net, from its *D_NET line, in fF. The writer leaves pin capacitance out
# (PIN_CAP NONE), so this is the wire to ground and to its neighbours.
def net_capacitance(spef, names):
    wanted = {plain(name): name for name in names}
    index = {}
    found = {}
    scale = None
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = {"FF": 1.0, "PF": 1e3}
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise TrunkError(f"cannot read {line.strip()!r} in {spef}")
                scale = float(fields[1]) * units[fields[2].upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = plain(index.get(fields[1], fields[1]) if len(fields) > 1 else "")
                if name in wanted:
                    try:
                        found[wanted[name]] = float(fields[2]) * scale
                    except (IndexError, ValueError, TypeError):
                        raise TrunkError(f"cannot read the capacitance of {name} in {spef}: {line.strip()!r}")
            elif line.startswith("*") and not found:
                match = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if match and plain(match.group(2)) in wanted:
                    index[match.group(1)] = match.group(2)
    missing = sorted(set(names) - set(found))
    if missing:
        raise TrunkError(f"{len(missing)} tree nets not parsed from {spef}, first {missing[0]}")
    return found


# LIBERTY
# Input capacitance of pin A of each buffer, in fF, which the SPEF leaves out.
def buffer_pins(liberty_files):
    found = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        in_pin = False
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    in_pin = False
                elif re.match(r"^\s*pin\s*\(\s*\"?A\"?\s*\)", line):
                    in_pin = True
                elif in_pin and cell not in found:
                    match = re.match(r"^\s*capacitance\s*:\s*([-0-9.eE]+)", line)
                    if match:
                        found[cell] = float(match.group(1))
    return found


def kit_limits(tech_lef):
    text = Path(tech_lef).read_text()
    return sorted(set(re.findall(r"\b(DCCURRENTDENSITY|ACCURRENTDENSITY)\b", text)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--frequency-ghz", type=float, default=1.125)
    parser.add_argument("--edge-ps", type=float, default=25.0)
    parser.add_argument("--build", default="build/checks/trunk_current")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.spef, arguments.tech_lef, *arguments.liberty):
        if not Path(path).is_file():
            raise TrunkError(f"missing {path}")
    nets, defaults = tree_nets(arguments.odb, arguments.port, arguments.build)
    wire_capacitance = net_capacitance(arguments.spef, list(nets))
    pin_capacitance = buffer_pins(arguments.liberty)
    unknown = sorted({load for net in nets.values() for load in net["loads"]} - set(pin_capacitance))
    if unknown:
        raise TrunkError(f"no input capacitance for {', '.join(unknown)} in the Liberty given")

    # CURRENTS
    # Each edge moves C*V through the driver's end of the wire in a triangular pulse that lasts the edge time,
    # one pulse in each direction per cycle. The whole net's current is put on every segment, which holds at the
    # driver's pin access and overstates it along the branches.
    period = 1e-9 / arguments.frequency_ghz
    edge = arguments.edge_ps * 1e-12
    rows = []
    for name, net in nets.items():
        pins = sum(pin_capacitance[load] for load in net["loads"])
        capacitance = wire_capacitance[name] + pins
        charge = capacitance * 1e-15 * arguments.voltage
        rms = charge * math.sqrt(8.0 / (3.0 * edge * period)) * 1e3
        main = max(net["wires"], key=lambda wire: wire[2])
        narrowest = min(net["wires"], key=lambda wire: wire[1])
        rows.append({
            "name": name, "net": net, "wire": wire_capacitance[name], "pins": pins, "capacitance": capacitance,
            "length": sum(wire[2] for wire in net["wires"]),
            "average": charge / period * 1e3, "rms": rms, "peak": 2.0 * charge / edge * 1e3,
            "main": main, "main_density": rms / main[1], "narrowest": narrowest, "density": rms / narrowest[1],
        })
    rows.sort(key=lambda row: -row["rms"])
    wide = sorted({row["name"] for row in rows for wire in row["net"]["wires"] if wire[1] > defaults.get(wire[0], 0.0) + 1e-6})

    limits = kit_limits(arguments.tech_lef)
    lines = [
        f"clock tree nets above the leaves from port {arguments.port}: {len(rows)}; "
        f"{arguments.voltage} V, {arguments.frequency_ghz} GHz, {arguments.edge_ps:.0f} ps edges",
        f"{'net':<36} {'driver':<22} {'fanout':>6} {'wire fF':>7} {'pins fF':>7} {'wire um':>8} {'avg mA':>7} {'rms mA':>7} "
        f"{'peak mA':>8} {'main layer':>11} {'mA/um':>7} {'narrowest':>11} {'mA/um':>7}  layers (width um: length um)",
    ]
    for row in rows:
        net = row["net"]
        by_layer = " ".join(f"{wire[0]} {wire[1]:.3f}: {wire[2]:.1f}" for wire in sorted(net["wires"]))
        main = f"{row['main'][0]} {row['main'][1]:.3f}"
        narrowest = f"{row['narrowest'][0]} {row['narrowest'][1]:.3f}"
        lines.append(f"{row['name']:<36} {net['driver']:<22} {net['fanout']:>6} {row['wire']:>7.2f} {row['pins']:>7.2f} "
                     f"{row['length']:>8.1f} {row['average']:>7.4f} {row['rms']:>7.3f} {row['peak']:>8.3f} "
                     f"{main:>11} {row['main_density']:>7.2f} {narrowest:>11} {row['density']:>7.2f}  {by_layer}")
    worst = max(rows, key=lambda row: row["density"])
    lines.append(f"worst net {worst['name']}: {worst['wire']:.2f} fF of wire and {worst['pins']:.2f} fF of pins, "
                 f"{worst['average']:.4f} mA average, "
                 f"{worst['rms']:.3f} mA rms, {worst['peak']:.3f} mA peak; rms density {worst['main_density']:.2f} mA/um "
                 f"on {worst['main'][0]} at {worst['main'][1]:.3f} um, {worst['density']:.2f} mA/um on "
                 f"{worst['narrowest'][0]} at {worst['narrowest'][1]:.3f} um")
    if wide:
        lines.append(f"nets with wire wider than the layer's default: {len(wide)}, first {wide[0]}")
    else:
        lines.append("every tree net is routed at the default width of its layers")
    if limits:
        lines.append(f"kit limit: {arguments.tech_lef} has {' and '.join(limits)}, which this script does not judge")
    else:
        lines.append(f"kit limit: none, {arguments.tech_lef} has no DCCURRENTDENSITY or ACCURRENTDENSITY")
    print("\n".join(lines))
    Path(arguments.build).mkdir(parents=True, exist_ok=True)
    (Path(arguments.build) / "trunk_current.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (TrunkError, openroad_query.QueryError, OSError) as error:
        print(f"trunk_current: {error}", file=sys.stderr)
        sys.exit(1)
