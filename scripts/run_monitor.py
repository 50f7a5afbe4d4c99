#!/usr/bin/env python3
"""Samples the process tree under one PID every few seconds and writes one
line per sample: UTC time, total resident memory of the tree in GB, and the
command names of its largest members. Used to time the stages of a whole
`make signoff` and read their peak memory (runs/release-1.0.rst).

usage: run_monitor.py PID OUT [PERIOD_S]
"""
import os
import sys
import time


def children_map():
    kids = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/stat") as f:
                fields = f.read().rsplit(")", 1)[1].split()
            kids.setdefault(int(fields[1]), []).append(int(pid))
        except OSError:
            continue
    return kids


def info(pid):
    try:
        with open(f"/proc/{pid}/statm") as f:
            rss = int(f.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            cmd = f.read().replace(b"\0", b" ").decode(errors="replace").strip()
        return rss, cmd
    except OSError:
        return 0, ""


def main():
    root, out = int(sys.argv[1]), sys.argv[2]
    period = float(sys.argv[3]) if len(sys.argv) > 3 else 10.0
    with open(out, "a") as log:
        while os.path.exists(f"/proc/{root}"):
            kids = children_map()
            todo, tree = [root], []
            while todo:
                p = todo.pop()
                tree.append(p)
                todo.extend(kids.get(p, []))
            rows = sorted((info(p) for p in tree), reverse=True)
            total = sum(r for r, _ in rows) / 1e9
            big = " | ".join(c[:110] for r, c in rows[:3] if r > 50e6)
            stamp = time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime())
            log.write(f"{stamp} {total:6.2f} GB  {big}\n")
            log.flush()
            time.sleep(period)


if __name__ == "__main__":
    main()
