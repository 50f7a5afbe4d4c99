#!/usr/bin/env python3
"""Stage times of one `make signoff` from the files that it wrote.

usage: stage_table.py BUILD MONITOR_LOG

A stage ends when its output is written and starts when its input stamp is
written, or when the stage that it waits for ends. An own check starts with
the first file in its folder and ends with the last. The peak is the largest
resident memory of the whole make run (run_monitor.py) while the stage ran,
so stages that ran side by side share it.
"""
import argparse
import datetime
import sys
from pathlib import Path

# name, start (a file, or "after:NAME"), end file, relative to the build folder
STAGES = [
    ("tile synthesis", "tile/synth.inputs", "tile/1_synth.v"),
    ("tile floorplan", "tile/floorplan.inputs", "tile/2_floorplan.odb"),
    ("tile global placement", "tile/global_place.inputs", "tile/3_1_global_place.odb"),
    ("tile placement", "tile/place.inputs", "tile/3_place.odb"),
    ("tile tree", "tile/cts.inputs", "tile/4_cts.odb"),
    ("tile global route", "tile/global_route.inputs", "tile/5_1_global_route.odb"),
    ("tile early views", "tile/early_views.inputs", "dir:tile/early/views"),
    ("tile detailed route", "tile/route.inputs", "tile/5_route.odb"),
    ("tile fill and GDS", "tile/final.inputs", "tile/6_final.gds"),
    ("tile views", "tile/views.inputs", "dir:tile/views"),
    ("tile sign-off", "after:tile views", "signoff/trg_tile/report.json"),
    ("top synthesis", "after:tile early views", "top/synth.v"),
    ("top floorplan", "top/floorplan.inputs", "top/2_floorplan.odb"),
    ("top placement", "top/place.inputs", "top/3_place.odb"),
    ("top tree", "top/cts_tree.inputs", "top/4_1_cts_tree.odb"),
    ("top hold repair", "top/cts.inputs", "top/4_cts.odb"),
    ("top global route", "top/global_route.inputs", "top/5_1_global_route.odb"),
    ("top detailed route", "top/route.inputs", "top/5_route.odb"),
    ("top ECO 1 edits", "top/5_2_eco_edit.inputs", "top/5_2_eco_edits.def"),
    ("top ECO 1 route", "top/5_2_eco_reroute.inputs", "top/5_2_eco.def"),
    ("top ECO 2 edits", "top/5_4_eco_edit.inputs", "top/5_4_eco_edits.def"),
    ("top ECO 2 route", "top/5_4_eco_reroute.inputs", "top/5_4_eco.def"),
    ("top ECO 3 edits", "top/5_6_eco_edit.inputs", "top/5_6_eco_edits.def"),
    ("top ECO 3 route", "top/5_6_eco_reroute.inputs", "top/5_6_eco.def"),
    ("top abstract", "top/abstract.inputs", "top/5_3_abstract.odb"),
    ("top fill and GDS", "top/final.inputs", "top/6_final.gds"),
    ("top views", "top/views.inputs", "dir:top/views"),
    ("top sign-off", "after:top views", "signoff/trg_top/report.json"),
]

# own checks: output folders; each starts with its level's sign-off
CHECKS = [
    ("four-state, tile", "tile sign-off", "checks/fourstate-tile"),
    ("scan shift, tile", "tile sign-off", "checks/scan-tile"),
    ("SLVT share, tile", "tile sign-off", "checks/vt-tile"),
    ("utilization, tile", "tile sign-off", "checks/util-tile"),
    ("power report, tile", "tile sign-off", "power/tile"),
    ("four-state, top", "top sign-off", "checks/fourstate-top"),
    ("scan shift, top", "top sign-off", "checks/scan-top"),
    ("SLVT share, top", "top sign-off", "checks/vt-top"),
    ("power report, top", "top sign-off", "power/top"),
    ("flat timing", "top sign-off", "checks/flat-timing"),
    ("BIST on the netlist", "top sign-off", "checks/bist-netlist"),
    ("views check", "top sign-off", "checks/views"),
]


def mtime(path, first=False):
    if path.is_dir():
        times = [p.stat().st_mtime for p in path.rglob("*") if p.is_file()]
        if not times:
            sys.exit(f"stage_table: {path} holds no file")
        return min(times) if first else max(times)
    if not path.exists():
        sys.exit(f"stage_table: {path} is missing")
    return path.stat().st_mtime


def read_monitor(path):
    samples = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            stamp = datetime.datetime.strptime(fields[0], "%Y-%m-%dT%H:%M:%S")
            stamp = stamp.replace(tzinfo=datetime.timezone.utc).timestamp()
            memory = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"stage_table: {path}:{number}: unread line: {line!r}")
        if fields[2] != "GB":
            sys.exit(f"stage_table: {path}:{number}: no GB field")
        samples.append((stamp, memory))
    if not samples:
        sys.exit(f"stage_table: {path} holds no sample")
    return samples


def peak(samples, start, end):
    inside = [memory for stamp, memory in samples if start <= stamp <= end]
    return max(inside) if inside else None


def clock(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours}:{minutes:02d}:{seconds:02d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("monitor")
    args = parser.parse_args()
    build = Path(args.build)
    samples = read_monitor(args.monitor)

    rows = []
    ends = {}
    for name, start, end in STAGES:
        # The top's later ECO rounds are not run when TOP_ABSTRACT_FROM stops
        # after an earlier one; a round left out is named.
        if name.startswith("top ECO ") and not (build / start).exists():
            print(f"{name}: not run (no {start})")
            continue
        end_time = mtime(build / end.removeprefix("dir:"))
        start_time = ends[start[6:]] if start.startswith("after:") else mtime(build / start)
        ends[name] = end_time
        rows.append((name, start_time, end_time))
    for name, after, folder in CHECKS:
        if (build / folder).exists():
            start_time = max(ends[after], mtime(build / folder, first=True))
            rows.append((name, start_time, mtime(build / folder)))
        else:
            print(f"{name}: no output folder ({folder}), not timed")

    origin = min(samples[0][0], min(start for _, start, _ in rows))
    print(f"{'stage':24} {'start':>8} {'end':>8} {'wall':>8} {'peak GB':>8}")
    for name, start, end in rows:
        if end < start:
            sys.exit(f"stage_table: {name} ends before it starts")
        top = peak(samples, start, end)
        shown = f"{top:8.1f}" if top is not None else f"{'n/a':>8}"
        print(f"{name:24} {clock(start - origin):>8} {clock(end - origin):>8} {clock(end - start):>8} {shown}")
    last = max(end for _, _, end in rows)
    print(f"{'whole run':24} {clock(0):>8} {clock(last - origin):>8} {clock(last - origin):>8} "
          f"{max(memory for _, memory in samples):8.1f}")


if __name__ == "__main__":
    main()
