#!/usr/bin/env python3
"""Before-and-after table of one level's hot-spot work, as reStructuredText.

usage: hotspot_table.py LEVEL LABEL SOURCE [LABEL SOURCE ...]

LEVEL is tile or top; each LABEL SOURCE pair gives a column. A SOURCE is a
build folder, or RECORD.rst:COLUMN, the column of that name in the first
table of a record that this script wrote earlier, read back cell by cell
(the build folders of earlier releases are not kept). A build folder is one
of a whole `make signoff` after `make ir-hotspots-LEVEL
CHECKS_BUILD=BUILD/checks` has run in it:

* BUILD/signoff/trg_LEVEL/report.json, sign-off's figures (slack by mode and
  corner, DRC, router violations);
* BUILD/checks/ir-hotspots-LEVEL/VDD.json and VSS.json (ir_hotspots.py), the
  drop, its 99th percentile and the hot area of each rail;
* BUILD/LEVEL/logs/5_1_global_route.log, whose last overflow total is the
  global route's after its repair;
* the stage files, whose times give the global and detailed route walls as
  stage_table.py counts them.

Sign-off's figures give worst slack, not TNS. TNS is zero where the worst
slack of a mode and corner is not negative; where it is negative, TNS is read
from the text of sign-off's setup item ("N of M endpoints miss, by X ns in
all"), and a text without it stops the script.
"""
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stage_table import STAGES, clock, mtime  # noqa: E402

OVERFLOW = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
ROUTE_STAGES = {
    "tile": [("global route", ["tile global route"]), ("detailed route", ["tile detailed route"])],
    "top": [("global route", ["top global route"]), ("detailed route", ["top detailed route"]),
            ("ECO routes", ["top ECO 1 route", "top ECO 2 route", "top ECO 3 route"])],
}


def fail(message):
    sys.exit(f"hotspot_table: {message}")


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def overflow(log):
    found = None
    try:
        lines = Path(log).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    for line in lines:
        match = OVERFLOW.match(line.strip())
        if match:
            found = int(match.group(3))
    if found is None:
        fail(f"{log} has no overflow total")
    return found


def stage_walls(build, level):
    ends = {}
    walls = {}
    for name, start, end in STAGES:
        if not name.startswith(level + " "):
            continue
        end_path = build / end.removeprefix("dir:")
        if not end_path.exists():
            continue
        end_time = mtime(end_path)
        if start.startswith("after:"):
            if start[6:] not in ends:
                continue
            start_time = ends[start[6:]]
        else:
            start_time = mtime(build / start)
        ends[name] = end_time
        walls[name] = end_time - start_time
    result = {}
    for label, names in ROUTE_STAGES[level]:
        # ECO rounds after the one that the abstract was read from are not run.
        present = [name for name in names if name in walls]
        missing = [name for name in names if name not in walls]
        if not present or (missing and label != "ECO routes"):
            fail(f"{build}: no times for {', '.join(missing)}")
        shown = clock(sum(walls[name] for name in present))
        if len(names) > 1:
            shown += f" ({len(present)} rounds)"
        result[label] = shown
    return result


def setup_tns(report, build, mode, corner):
    """TNS in ps from the text of sign-off's setup item of a mode and corner."""
    name = f"setup/{mode}/{corner}"
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    texts = [item.get("text", "") for item in items if item.get("name") == name]
    if len(texts) != 1:
        fail(f"{build}: report.json has no item {name}")
    found = re.search(r"\b(\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all", texts[0])
    if not found:
        fail(f"{build}: {name} is negative and its text gives no TNS: {texts[0]}")
    return -float(found.group(3)) * 1000


def side(level, build):
    build = Path(build)
    report = read_json(build / "signoff" / f"trg_{level}" / "report.json")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{build}: report.json has no figures")
    values = {"verdict": report.get("verdict", "missing")}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    fail(f"{build}: report.json has no {key}")
                values[key] = figures[key] * 1000
                if kind == "setup":
                    values[f"tns_{mode}_{corner}"] = 0.0
                    if values[key] < 0:
                        values[f"tns_{mode}_{corner}"] = setup_tns(report, build, mode, corner)
    for key in ("drc_violations", "router_violations"):
        if key not in figures:
            fail(f"{build}: report.json has no {key}")
        values[key] = figures[key]
    for rail in ("VDD", "VSS"):
        spots = read_json(build / "checks" / f"ir-hotspots-{level}" / f"{rail}.json")
        for key in ("worst_drop_mv", "worst_drop_pct", "p99_drop_mv", "p99_drop_pct", "hot_area_um2", "regions"):
            if key not in spots:
                fail(f"{build}: {rail}.json has no {key}")
        values[rail] = spots
    values["overflow"] = overflow(build / level / "logs" / "5_1_global_route.log")
    values["walls"] = stage_walls(build, level)
    return values


def cells(values):
    """The table's cells of one build, by figure."""
    column = {}
    for rail in ("VDD", "VSS"):
        spots = values[rail]
        for key, name in (("worst_drop", "worst drop"), ("p99_drop", "99th percentile")):
            column[f"{rail} {name}"] = f"{spots[key + '_mv']:.2f} mV ({spots[key + '_pct']:.3f}%)"
        column[f"{rail} hot area"] = f"{spots['hot_area_um2']:.1f} um2, {len(spots['regions'])} regions"
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                extra = f", TNS {values[f'tns_{mode}_{corner}']:.1f}" if kind == "setup" else ""
                extra = extra.replace("TNS 0.0", "TNS 0")
                column[f"{kind} {mode} {corner}"] = f"{values[key]:+.1f} ps{extra}"
    column["DRC, router violations"] = f"{values['drc_violations']}, {values['router_violations']}"
    column["overflow at global route"] = str(values["overflow"])
    for label, shown in values["walls"].items():
        column[f"{label} wall"] = shown
    column["sign-off verdict"] = values["verdict"]
    return column


def record_column(source):
    """One column of the first list-table of a record, by figure."""
    path, _, wanted = source.rpartition(":")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    table = []
    started = False
    for line in lines:
        if line.strip() == ".. list-table::":
            if started:
                break
            started = True
            continue
        if not started:
            continue
        if line.startswith("   * - "):
            table.append([line[7:]])
        elif line.startswith("     - ") and table:
            table[-1].append(line[7:])
        elif line.startswith("       ") and table:
            table[-1][-1] += " " + line.strip()
        elif line.strip() and not line.startswith("   :"):
            break
    if not table:
        fail(f"{path} has no list-table")
    header = table[0]
    if wanted not in header[1:]:
        fail(f"{path}: the first table has no column {wanted!r} (it has {header[1:]})")
    index = header.index(wanted)
    column = {}
    for row in table[1:]:
        if len(row) != len(header):
            fail(f"{path}: row {row[0]!r} has {len(row)} cells, the header {len(header)}")
        column[row[0]] = row[index]
    return column


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 5 or len(arguments) % 2 == 0 or arguments[0] not in ROUTE_STAGES:
        fail("usage: hotspot_table.py tile|top LABEL SOURCE LABEL SOURCE [LABEL SOURCE ...]")
    level = arguments[0]
    labels = arguments[1::2]
    columns = []
    for source in arguments[2::2]:
        if ".rst:" in source:
            columns.append(record_column(source))
        else:
            columns.append(cells(side(level, source)))
    figures = list(columns[-1])
    for label, column in zip(labels, columns):
        missing = [figure for figure in figures if figure not in column]
        if missing:
            fail(f"column {label!r} has no {', '.join(missing)}")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [["Figure", *labels]] + [[figure, *(column[figure] for column in columns)] for figure in figures]:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
