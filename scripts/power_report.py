#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
PLATFORM = cell_models.FLOW_HOME / "platforms/asap7"
LEVELS = {
    "tile": {"design": "designs/trg_tile.json", "sdc": "constraints/trg_tile.sdc", "blocks": []},
    "top": {"design": "design.json", "sdc": "constraints/trg_top.sdc", "blocks": ["trg_tile"]},
}
RUNS = ("virus", "workload")
LIBERTY_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib", "SIMPLE_{vt}_TT_nldm_211120.lib.gz")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = ("fakeram_256x128",)
MIN_ANNOTATED_PCT = 90.0
MASTER = re.compile(r"^\s*(\\?\S+)\s+\\?\S+\s*\(", re.M)
REPORT_ROWS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class PowerError(Exception):
    pass


def run_command(command, log, timeout, environment=None):
    try:
        with open(log, "w") as handle:
            handle.write(" ".join(shlex.quote(str(part)) for part in command) + "\n")
            handle.flush()
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except FileNotFoundError:
        raise PowerError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise PowerError(f"{Path(str(command[0])).name} took more than {timeout} s, see {log}")
    return result.returncode, Path(log).read_text(errors="replace")


def masters_of(netlists):
    masters = set()
    for path in netlists:
        masters.update(name.lstrip("\\") for name in MASTER.findall(Path(path).read_text()))
    return masters


# CELL MODELS

def plain_flop(module):
    """One cell model without its timing section, and with its flop as a clocked process."""
    timing = re.search(r"^\s*// Timing\n.*?^\s*endspecify\n", module, re.M | re.S)
    if not timing:
        return module

    # The $setuphold checks drive the delayed copies of the pins, which become plain assigns.
    delayed = {}
    for arguments in re.findall(r"\$setuphold\s*\((.*?)\);", timing.group(0), re.S):
        parts = [part.strip() for part in arguments.split(",")]
        if len(parts) == 9:
            for event, copy in ((parts[0], parts[7]), (parts[1], parts[8])):
                delayed[copy] = re.match(r"(?:(?:pos|neg)edge\s+)?(\w+)", event).group(1)
    rest = module[:timing.start()] + module[timing.end():]
    if set(re.findall(r"\bdelayed_[A-Z]+\b", rest)) - set(delayed):
        return module
    assigns = "".join(f"\tassign {copy} = {pin};\n" for copy, pin in sorted(delayed.items()))
    rest = module[:timing.start()] + assigns + module[timing.end():]

    # The error UDP only produces X, which a 2-state simulator never has. A nonblocking write keeps a flop behind
    # a longer clock tree from taking its neighbour's new value, which Icarus needs the 10 ps output delay for.
    flop = re.compile(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);\n", re.M)
    if len(flop.findall(rest)) != 1:
        return rest
    rest = re.sub(r"^\s*altos_dff_err \(.*\);\n", "", rest, flags=re.M)
    rest = flop.sub(r"\1reg state;\n\1always @(posedge \3) state <= \4;\n\1assign \2 = state;\n", rest)
    return re.sub(r"^(\s*)buf #[\d.]+ \(", r"\1buf (", rest, flags=re.M)


def write_models(folder, masters):
    """Kit models renamed for every flavour, with tracing limited to the cell pins."""
    cells, sram = cell_models.write_models(folder, masters)

    # Each kit flop becomes several Verilator processes (two UDPs and a delayed output), too many to build for
    # the top's 56,000 flops.
    text = cells.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    cells.write_text("".join(plain_flop(module) if module.startswith("module ") else module for module in modules))

    # Pins only: the models' inner nets would triple the dump and match no pin of the netlist.
    lines = []
    inside = False
    ports_done = False
    for line in cells.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("module "):
            inside = True
            ports_done = False
        elif inside and not ports_done and stripped and not re.match(r"(input|output|inout)\b|//|\w+\s*,|\w+\s*\)?;$|\);$",
                                                                     stripped):
            lines.append("/*verilator tracing_off*/")
            ports_done = True
        if stripped.startswith("endmodule"):
            inside = False
            lines.append(line)
            lines.append("/*verilator tracing_on*/")
            continue
        lines.append(line)
    cells.write_text("\n".join(lines) + "\n")

    # The kit's SRAM model ORs each write into the old word, so the write is made plain for the top bench to pass.
    text = sram.read_text()
    corrected, count = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != 1:
        raise PowerError(f"cannot correct the write of {sram}")
    sram.write_text(corrected)
    return [cells, sram]


# SIMULATION

def build_simulation(design, netlists, models, folder, threads, timeout):
    bench = design["bench"]
    objects = folder / "obj"
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(threads),
               f"-DPOWER_BENCH={bench['top']}", "--top-module", "power_trace", "-Mdir", objects, "-o", "power_trace"]
    command += [f"+incdir+{path}" for path in bench.get("inc", [])]
    command += [f"-D{name}" for name in bench.get("defines", [])]
    command += [path for path in bench["files"]] + [SCRIPTS / "power_trace.sv"] + list(netlists) + list(models)
    code, text = run_command(command, folder / "build.log", timeout)
    binary = objects / "power_trace"
    if code != 0 or not binary.is_file():
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        raise PowerError("verilator failed: " + (" | ".join(errors[:3]) or f"see {folder / 'build.log'}"))
    return binary


def simulate(binary, plusargs, log, timeout, dump=None):
    arguments = [binary] + plusargs
    if dump:
        arguments += [f"+power_dump={dump[0]}", f"+power_from_ns={dump[1]:.3f}", f"+power_to_ns={dump[2]:.3f}"]
    code, text = run_command(arguments, log, timeout)
    marks = {name: float(value) for name, value in re.findall(rf"^(?:FIGURE|POWER) (\w+_ns) ({NUMBER})\s*$", text, re.M)}
    return code, text, marks


def activity(binary, folder, name, plusargs, timeout):
    """Runs the bench once to judge it and find the window, then again to dump that window."""
    code, text, marks = simulate(binary, plusargs, folder / f"{name}.log", timeout)
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "POWER "))]
    if code != 0 or "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
        failures = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
        raise PowerError(f"run {name} does not pass on the netlist: " + (failures[0] if failures else f"see {folder / name}.log"))

    # The run's own window where it prints one, else from the end of reset to the end of the run
    start = marks.get(f"{name}_start_ns", marks.get("reset_end_ns"))
    end = marks.get(f"{name}_end_ns", marks.get("run_end_ns"))
    if start is None or end is None or end <= start:
        raise PowerError(f"run {name} gives no window (start {start}, end {end})")
    source = "bench window" if f"{name}_start_ns" in marks else "reset end to run end"

    vcd = folder / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    code, text, again = simulate(binary, plusargs, folder / f"{name}_dump.log", timeout, (vcd, start, end))
    if code != 0 or "BENCH FAIL" in text or again.get("dump_start_ns") is None or not vcd.is_file():
        raise PowerError(f"dump of run {name} failed, see {folder / name}_dump.log")
    if f"{name}_start_ns" in marks and again.get(f"{name}_start_ns") != start:
        raise PowerError(f"run {name} is not repeatable: window opens at {again.get(f'{name}_start_ns')} ns, not {start} ns")
    return vcd, source


def vcd_span(path):
    """First and last time of a dump, in ns."""
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}
    words = []
    first = None
    with open(path, "rb") as handle:
        for raw in handle:
            line = raw.decode(errors="replace").strip()
            if line.startswith("#"):
                first = int(line[1:])
                break
            if len(words) < 4 and (words or line.startswith("$timescale")):
                words += line.split()
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - (1 << 16)))
        last = re.findall(r"^#(\d+)", handle.read().decode(errors="replace"), re.M)
    scale = re.match(r"\$timescale (\d+) ?(fs|ps|ns|us|ms|s) \$end", " ".join(words))
    if not scale or first is None or not last:
        raise PowerError(f"{path} is not a value change dump with times")
    factor = int(scale.group(1)) * units[scale.group(2)]
    return first * factor, int(last[-1]) * factor


# POWER SESSION

def liberty_files(masters):
    flavours = sorted({match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", master))})
    if not flavours:
        raise PowerError("the netlist has no ASAP7 standard cell")
    files = [PLATFORM / "lib/NLDM" / ("asap7sc7p5t_" + group.format(vt=VT_NAMES[flavour]))
             for flavour in flavours for group in LIBERTY_GROUPS]
    lefs = [PLATFORM / f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
    for macro in MACROS:
        if macro in masters:
            files.append(PLATFORM / f"lib/NLDM/{macro}.lib")
            lefs.append(PLATFORM / f"lef/{macro}.lef")
    for path in files + lefs:
        if not path.is_file():
            raise PowerError(f"missing {path}")
    return files, lefs, flavours


def power_session(arguments, level, top, masters, activities, folder):
    liberty, lefs, flavours = liberty_files(masters)
    report = folder / "power_report.rpt"
    report.unlink(missing_ok=True)
    block_spef = ""
    if arguments.spef and level["blocks"]:
        lines = []
        text = Path(arguments.netlist[0]).read_text()
        for block, spef in zip(level["blocks"], arguments.spef[1:]):
            instances = re.findall(rf"^\s*{block}\s+(\\\S+|\w+)\s*\(", text, re.M)
            if not instances:
                raise PowerError(f"{arguments.netlist[0]} has no instance of {block}")
            for instance in instances:
                if instance.startswith("\\"):
                    instance = re.sub(r"([\[\]])", r"\\\1", instance[1:])
                lines.append(f"{instance}\t{Path(spef).resolve()}\n")
        block_spef = folder / "block_spef.txt"
        block_spef.write_text("".join(lines))
    environment = dict(os.environ,
                       SIGNOFF_MODE="func",
                       POWER_TECH_LEF=str(PLATFORM / "lef/asap7_tech_1x_201209.lef"),
                       POWER_LEFS=" ".join(str(path) for path in lefs),
                       POWER_LIBERTY=" ".join(str(path) for path in liberty),
                       POWER_NETLISTS=" ".join(str(Path(path).resolve()) for path in arguments.netlist),
                       POWER_TOP=top,
                       POWER_HIERARCHICAL="1" if level["blocks"] else "0",
                       POWER_SDC=str(Path(level["sdc"]).resolve()),
                       POWER_SPEF=str(Path(arguments.spef[0]).resolve()) if arguments.spef else "",
                       POWER_BLOCK_SPEF=str(block_spef),
                       POWER_SCOPE="power_trace/bench/dut",
                       POWER_ACTIVITY=" ".join(f"{name} {vcd.resolve()}" for name, (vcd, source) in activities.items()),
                       POWER_REPORT=str(report.resolve()))
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPTS / "power_report.tcl"]
    code, text = run_command(command, folder / "openroad.log", arguments.timeout, environment=environment)
    if code != 0 or "POWER SESSION END" not in text.splitlines():
        errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
        raise PowerError("openroad failed: " + (" | ".join(errors[:3]) or f"see {folder / 'openroad.log'}"))

    # A simulated clock more than 10% off the SDC's, or one that never toggles, gives activity at the wrong rate.
    clocks = [line for line in text.splitlines() if re.match(r"\[WARNING STA-145[23]\]", line)]
    if clocks:
        raise PowerError(clocks[0])
    return text, report, flavours


def annotation(log):
    """Share of pins annotated from each dump, from report_activity_annotation."""
    shares = {}
    sections = re.split(r"^POWER ACTIVITY (\w+)$", log, flags=re.M)
    for name, body in zip(sections[1::2], sections[2::2]):
        counts = {}
        for origin, count in re.findall(r"^(vcd|saif|unannotated|user|clock|constant|input|propagated|default)\s+(\d+)\s*$",
                                        body, re.M):
            counts[origin] = int(count)
        if "vcd" not in counts:
            raise PowerError(f"no pin of run {name} was annotated from its dump")
        total = sum(counts.values())
        shares[name] = (counts["vcd"], total, 100.0 * counts["vcd"] / total)
    return shares


def read_report(report):
    """The report_power tables of each run, every line accounted for."""
    if not report.is_file():
        raise PowerError(f"missing report {report}")
    tables = {}
    current = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if match := re.match(r"^ACTIVITY (\w+)$", line):
            current = tables.setdefault(match.group(1), {})
        elif re.match(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$", line) \
                or re.match(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)$", line) \
                or re.match(r"^-+$", line) or not line.strip():
            pass
        elif (match := re.match(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%$", line)) \
                and match.group(1) in REPORT_ROWS and current is not None:
            current[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
        elif re.match(rf"^\s+{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%$", line):
            pass
        else:
            raise PowerError(f"{report}:{number}: cannot read {line.strip()!r}")
    for name in RUNS:
        missing = [row for row in REPORT_ROWS if row not in tables.get(name, {})]
        if missing:
            raise PowerError(f"{report}: run {name} has no {', '.join(missing)} row")
    return tables


def summary(tables, shares, activities, arguments, flavours):
    virus = tables["virus"]
    workload = tables["workload"]
    lines = ["", "SUMMARY", f"netlist: {' '.join(arguments.netlist)}",
             f"parasitics: {' '.join(arguments.spef) if arguments.spef else 'none, pin capacitance only'}",
             f"corner: typical, Liberty TT of {', '.join(VT_NAMES[flavour] for flavour in flavours)}", ""]
    lines.append(f"{'mW':<12}{'virus':>12}{'workload':>12}{'ratio':>8}")
    figures = [("total", "Total", 3), ("internal", "Total", 0), ("switching", "Total", 1), ("leakage", "Total", 2),
               ("clock", "Clock", 3)]
    for label, row, column in figures:
        first = virus[row][column]
        second = workload[row][column]
        ratio = f"{first / second:8.2f}" if second > 0 else f"{'-':>8}"
        lines.append(f"{label:<12}{first:12.4f}{second:12.4f}{ratio}")
    lines.append("")
    for name in RUNS:
        vcd, source = activities[name]
        start, end = vcd_span(vcd)
        annotated, total, share = shares[name]
        lines.append(f"{name}: {start:.1f} to {end:.1f} ns ({source}), {annotated} of {total} pins annotated ({share:.1f}%)")
    return "\n".join(lines) + "\n"


def run(arguments):
    level = LEVELS[arguments.level]
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    expected = 1 + len(level["blocks"])
    if len(arguments.netlist) != expected:
        raise PowerError(f"the {arguments.level} needs {expected} netlists, got {len(arguments.netlist)}")
    if arguments.spef and len(arguments.spef) != expected:
        raise PowerError(f"the {arguments.level} needs {expected} SPEF files or none, got {len(arguments.spef)}")
    for path in [level["design"], level["sdc"]] + arguments.netlist + arguments.spef:
        if not Path(path).is_file():
            raise PowerError(f"missing {path}")
    design = json.loads(Path(level["design"]).read_text())
    period = design["clocks"][0]["period_ns"]
    masters = masters_of(arguments.netlist)

    # SIMULATION
    given = dict(entry.split("=", 1) for entry in arguments.vcd)
    if given:
        if sorted(given) != sorted(RUNS):
            raise PowerError(f"--vcd needs exactly the runs {' and '.join(RUNS)}")
        for path in given.values():
            if not Path(path).is_file():
                raise PowerError(f"missing {path}")
        activities = {name: (Path(given[name]), "given dump") for name in RUNS}
    else:
        models = write_models(folder / "models", masters)
        binary = build_simulation(design, arguments.netlist, models, folder, arguments.threads, arguments.timeout)
        activities = {}
        for name in RUNS:
            entries = [entry for entry in design["bench"]["plusargs"] if f"+test={name}" in entry.split()]
            if len(entries) != 1:
                raise PowerError(f"{level['design']} has {len(entries)} bench runs +test={name}, expected one")
            plusargs = entries[0].split() + [f"+period_ns={period}"]
            activities[name] = activity(binary, folder, name, plusargs, arguments.timeout)
    for name, (vcd, source) in activities.items():
        start, end = vcd_span(vcd)
        print(f"{name}: {start:.1f} to {end:.1f} ns, {source}")

    # POWER
    log, report, flavours = power_session(arguments, level, design["top"], masters, activities, folder)
    shares = annotation(log)
    for name in RUNS:
        if name not in shares:
            raise PowerError(f"no annotation figures for run {name}")
        annotated, total, share = shares[name]
        if share < MIN_ANNOTATED_PCT:
            raise PowerError(f"run {name}: {annotated} of {total} pins annotated ({share:.1f}%), "
                             f"below {MIN_ANNOTATED_PCT:.0f}%")
    tables = read_report(report)
    with open(report, "a") as handle:
        handle.write(summary(tables, shares, activities, arguments, flavours))
    print(f"report: {report}")
    return tables["virus"]["Total"][3], tables["workload"]["Total"][3]


def main():
    parser = argparse.ArgumentParser(description="Power of the virus and workload runs on one netlist, in one report.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then that of the tile for the top")
    parser.add_argument("--spef", nargs="*", default=[], help="SPEF files in the order of the netlists")
    parser.add_argument("--vcd", nargs="*", default=[], metavar="RUN=FILE",
                        help="dumps of both runs, taken instead of simulating")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()
    name = "power_report"
    try:
        virus, workload = run(arguments)
    except Exception as error:
        print(f"error: {error}")
        print(f"CHECK {name} FAIL error")
        return 1
    verdict = "PASS" if virus > workload else "FAIL"
    print(f"CHECK {name} {verdict} virus {virus:.3f} mW workload {workload:.3f} mW")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
