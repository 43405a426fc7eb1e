import argparse
import glob
import re
import statistics

import klayout.db as db

# Sign-off cuts the die into 23 by 16 windows and writes each window it
# judges as a GDS of the shapes that touch it. A window is found again from
# the median centre of its layers, leaving out layers that span the die.
COLUMNS, ROWS = 23, 16

def window_of(name):
    layout = db.Layout()
    layout.read(name)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 0.4 * die.width() or box.height() > 0.4 * die.height():
            continue
        xs.append(box.center().x)
        ys.append(box.center().y)
    if not xs:
        return None
    x, y = statistics.median(xs), statistics.median(ys)
    return int(x // (die.width() / COLUMNS)), int(y // (die.height() / ROWS))

# The windows that the wiring of some nets crosses, from the routed DEF: each
# path segment is taken as the line between its end points, and patches and
# vias add no window of their own.
def net_windows(def_file, names, die_width, die_height):
    text = open(def_file).read()
    width, height = die_width / COLUMNS, die_height / ROWS
    windows = set()
    for name in names:
        start = text.find(f"\n    - {name} ")
        if start < 0:
            raise SystemExit(f"{def_file} has no net {name}")
        for statement in re.split(r"\+ ROUTED|NEW", text[start:text.index(";", start)])[1:]:
            statement = re.sub(r"RECT \([^)]*\)", "", statement)
            points, x, y = [], None, None
            for new_x, new_y in re.findall(r"\( ([-0-9*]+) ([-0-9*]+)(?: [-0-9]+)? \)", statement):
                x = x if new_x == "*" else int(new_x) / 1000
                y = y if new_y == "*" else int(new_y) / 1000
                points.append((x, y))
            if not points:
                raise SystemExit(f"unparsed route of {name}: {statement.strip()[:80]}")
            (x1, y1), (x2, y2) = points[0], points[-1]
            for column in range(int(min(x1, x2) // width), int(max(x1, x2) // width) + 1):
                for row in range(int(min(y1, y2) // height), int(max(y1, y2) // height) + 1):
                    windows.add((column, row))
    return windows


# The windows that hold the detailed router's markers, from its report
# (detailed_route -output_drc): each marker's box centre places it.
def marker_windows(report, die_width, die_height):
    width, height = die_width / COLUMNS, die_height / ROWS
    markers = re.findall(r"violation type: (.*)\n\s*srcs: .*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - "
                         r"\(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", open(report).read())
    if len(markers) != open(report).read().count("violation type:"):
        raise SystemExit(f"{report}: unparsed markers")
    placed = []
    for kind, x1, y1, x2, y2, layer in markers:
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        window = (int((x1 + x2) / 2 // width), int((y1 + y2) / 2 // height))
        placed.append((window, kind, layer, (x1, y1, x2, y2)))
    return placed


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+", help="sign-off drc folders with window*.gds")
parser.add_argument("--def", dest="def_file", help="routed DEF, to say which windows hold --nets")
parser.add_argument("--nets", default="", help="comma-separated net names")
parser.add_argument("--markers", help="detailed router's marker report, to say which windows hold its markers")
parser.add_argument("--die", default="228.69,153.9", help="die width and height in um")
arguments = parser.parse_args()

seen = {}
for folder in arguments.folders:
    names = sorted(glob.glob(f"{folder}/window*.gds"))
    if not names:
        raise SystemExit(f"{folder} has no window files")
    windows = [window_of(name) for name in names]
    print(folder, len(names), "windows,", len(set(windows)), "distinct, unplaced", windows.count(None))
    for window in windows:
        seen.setdefault(window, folder)
print("all", len(seen), "distinct")

if arguments.def_file:
    die_width, die_height = (float(value) for value in arguments.die.split(","))
    wanted = net_windows(arguments.def_file, arguments.nets.split(","), die_width, die_height)
    judged = sorted(window for window in wanted if window in seen)
    print("nets", arguments.nets, "cross", len(wanted), "windows:", " ".join(f"{c},{r}" for c, r in sorted(wanted)))
    print("judged", len(judged), "by", " ".join(f"{c},{r}:{seen[(c, r)]}" for c, r in judged))
    print("not judged", " ".join(f"{c},{r}" for c, r in sorted(wanted - set(seen))) or "none")

# For the router's markers: how many windows and markers were judged, and which
# of the deck's markers in the judged windows' violations.txt lie within 50 nm
# of a router marker, by rule (sign-off judges only rules that stock blocks
# keep).
if arguments.markers:
    die_width, die_height = (float(value) for value in arguments.die.split(","))
    markers = marker_windows(arguments.markers, die_width, die_height)
    windows = {}
    for window, *_ in markers:
        windows[window] = windows.get(window, 0) + 1
    judged = sorted(window for window in windows if window in seen)
    print("router markers", len(markers), "in", len(windows), "windows")
    print("judged", len(judged), "windows with", sum(windows[window] for window in judged), "markers:",
          " ".join(f"{c},{r}" for c, r in judged))
    print("not judged", " ".join(f"{c},{r}:{windows[(c, r)]}" for c, r in sorted(set(windows) - set(seen))) or "none")
    deck = set()
    for folder in arguments.folders:
        for line in open(f"{folder}/violations.txt"):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{folder}/violations.txt: unparsed line {line.strip()}")
            deck.add((fields[0], *(float(value) for value in fields[1:])))
    near = {}
    for window, kind, layer, (x1, y1, x2, y2) in markers:
        for rule, a, b, c, d in deck:
            if a <= x2 + 0.05 and c >= x1 - 0.05 and b <= y2 + 0.05 and d >= y1 - 0.05:
                near[(kind, rule)] = near.get((kind, rule), 0) + 1
    print("deck markers within 50 nm of a router marker:",
          ", ".join(f"{kind} / {rule}: {count}" for (kind, rule), count in sorted(near.items())) or "none")
