import glob
import statistics
import sys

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

seen = {}
for folder in sys.argv[1:]:
    names = sorted(glob.glob(f"{folder}/window*.gds"))
    windows = [window_of(name) for name in names]
    print(folder, len(names), "windows,", len(set(windows)), "distinct, unplaced", windows.count(None))
    for window in windows:
        seen.setdefault(window, folder)
print("all", len(seen), "distinct")
