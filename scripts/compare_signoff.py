import argparse
import json
import re
import sys

FIGURES = [
    ("setup slack func SS (ps)", "setup_slack_func_SS_ns", 1000.0, 1),
    ("setup slack func TT (ps)", "setup_slack_func_TT_ns", 1000.0, 1),
    ("setup slack func FF (ps)", "setup_slack_func_FF_ns", 1000.0, 1),
    ("setup slack shift SS (ps)", "setup_slack_shift_SS_ns", 1000.0, 1),
    ("hold slack func SS (ps)", "hold_slack_func_SS_ns", 1000.0, 1),
    ("hold slack func TT (ps)", "hold_slack_func_TT_ns", 1000.0, 1),
    ("hold slack func FF (ps)", "hold_slack_func_FF_ns", 1000.0, 1),
    ("hold slack shift FF (ps)", "hold_slack_shift_FF_ns", 1000.0, 1),
    ("port skew (ps)", "port_skew_ns", 1000.0, 1),
    ("clock-pin slew (ps)", "clock_slew_ps", 1.0, 1),
    ("IR drop (%)", "ir_drop_pct", 1.0, 3),
    ("power TT (mW)", "power_mw", 1.0, 1),
    ("wire length (um)", "wire_length_um", 1.0, 0),
    ("vias", "vias", 1.0, 0),
    ("router violations", "router_violations", 1.0, 0),
    ("DRC judged markers", "drc_violations", 1.0, 0),
    ("DRC stock markers", "drc_stock_markers", 1.0, 0),
    ("placed cells", "placed_cells", 1.0, 0),
    ("cell area (um2)", "cell_area_um2", 1.0, 1),
]

SLEW = re.compile(r"worst (\S+) ([0-9.]+) ns")


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"cannot read {path}: {error}")


# A figure missing from either run stops the table, so a gap never reads as 0.
def figure(report, path, name):
    if name not in report["figures"]:
        sys.exit(f"{path} has no figure {name}")
    value = report["figures"][name]
    return value["value"] if isinstance(value, dict) else value


def worst_slew(report, path, corner):
    items = report["checks"].get("electrical", {}).get("items", [])
    for item in items:
        if item["name"] == f"slew/func/{corner}":
            match = SLEW.search(item["text"])
            if not match:
                sys.exit(f"unparsed slew item in {path}: {item['text']}")
            return float(match.group(2)) * 1000.0
    sys.exit(f"{path} has no slew/func/{corner} item")


def number(value, digits):
    return f"{value:,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    arguments = parser.parse_args()
    before = load(arguments.before)
    after = load(arguments.after)

    rows = []
    for label, name, scale, digits in FIGURES:
        old = figure(before, arguments.before, name) * scale
        new = figure(after, arguments.after, name) * scale
        rows.append((label, old, new, digits))
    for corner in ("SS", "TT", "FF"):
        rows.append((f"worst data slew {corner} (ps)", worst_slew(before, arguments.before, corner),
                     worst_slew(after, arguments.after, corner), 1))

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 40 20 20 20")
    print()
    print("   * - figure")
    print(f"     - {arguments.labels[0]}")
    print(f"     - {arguments.labels[1]}")
    print("     - change")
    for label, old, new, digits in rows:
        change = number(new - old, digits)
        print(f"   * - {label}")
        print(f"     - {number(old, digits)}")
        print(f"     - {number(new, digits)}")
        print(f"     - {'0' if change.strip('-0.,') == '' else change}")


if __name__ == "__main__":
    main()
