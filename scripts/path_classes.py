#!/usr/bin/env python3
"""Slack by path class, from the endpoint table (sta.tsv) that sign-off's
timing check writes for each mode and corner.

    path_classes.py SIGNOFF_OUT [--mode func] [--setup SS] [--hold FF] [--top 5]

Each endpoint is put in a class by what starts and ends its worst path: an
input port, a register or a bank (an SRAM pin), and an output port, a register
or a bank. Register paths are split further by the units they leave and
enter. A line of sta.tsv that is not understood stops the script."""
import argparse
import collections
import os
import sys


def kind(name, ports):
    if name in ports or name.split("[")[0] in ports:
        return "port"
    if ".sram/" in name:
        return "bank"
    return "register"


def unit(name):
    return name.split(".")[0].split("[")[0]


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
    ports = set()
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports.add(fields[1])
                ports.add(fields[1].split("[")[0])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    sys.exit(f"{path}:{number}: unparsed slack line")
                _, side, check, _, slack, end, start = fields
                if check not in ("setup", "hold", "output setup", "output hold"):
                    sys.exit(f"{path}:{number}: unknown check {check}")
                rows.append((side, check, float(slack) * 1000.0, end, start))
    if not rows:
        sys.exit(f"{path}: no slack lines")
    return ports, rows


def classify(rows, side, ports):
    classes = collections.defaultdict(list)
    for row_side, check, slack, end, start in rows:
        if row_side != side:
            continue
        start_kind = kind(start, ports)
        end_kind = "port" if check.startswith("output") else kind(end, ports)
        name = {"port": "input", "register": "register", "bank": "bank"}[start_kind] + " to " + \
            {"port": "output", "register": "register", "bank": "bank"}[end_kind]
        classes[name].append((slack, start, end))
        if start_kind == end_kind == "register":
            classes[f"  {unit(start)} to {unit(end)}"].append((slack, start, end))
    return classes


def table(classes, title, top):
    print(title)
    print()
    print(f"{'class':48s} {'endpoints':>9s} {'failing':>7s} {'worst ps':>9s} {'TNS ps':>9s}")
    order = sorted(classes, key=lambda name: (name.startswith("  "), min(s for s, _, _ in classes[name])))
    main = [name for name in order if not name.startswith("  ")]
    for name in main:
        entries = classes[name]
        worst = min(entries)
        print(f"{name:48s} {len(entries):9d} {sum(s < 0 for s, _, _ in entries):7d} {worst[0]:9.1f} "
              f"{sum(min(s, 0.0) for s, _, _ in entries):9.1f}")
        if name == "register to register":
            for sub in order:
                if sub.startswith("  ") and min(classes[sub])[0] < 30.0:
                    entries = classes[sub]
                    print(f"{sub:48s} {len(entries):9d} {sum(s < 0 for s, _, _ in entries):7d} "
                          f"{min(entries)[0]:9.1f} {sum(min(s, 0.0) for s, _, _ in entries):9.1f}")
    print()
    for name in main:
        print(f"worst endpoints, {name}:")
        for slack, start, end in sorted(classes[name])[:top]:
            print(f"  {slack:8.1f} ps  {start} -> {end}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup", default="SS")
    parser.add_argument("--hold", default="FF")
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()
    for side, corner, what in (("max", args.setup, "setup"), ("min", args.hold, "hold")):
        path = os.path.join(args.out, "timing", args.mode, corner, "sta.tsv")
        ports, rows = read(path)
        table(classify(rows, side, ports), f"{what} slack at {corner}, mode {args.mode} ({path})", args.top)


if __name__ == "__main__":
    main()
