#!/usr/bin/env python3
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit(f"no slack line for the path to {end}")
        arrival = block.index("data arrival time")
        launch = max(block.rfind("external delay", 0, arrival), block.rfind("/CLK (", 0, arrival),
                     block.rfind("/clk (", 0, arrival))
        if launch < 0:
            raise SystemExit(f"no launch point in the path to {end}")
        worst = (0.0, "")
        for line in block[launch:arrival].splitlines()[1:]:
            stage = re.match(r"^[\s\d.]*?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?", line)
            if not stage:
                continue
            delay = float(stage.group(1))
            if delay > worst[0]:
                kind = stage.group(4) or "port"
                worst = (delay, f"{stage.group(3)} ({kind})")
        yield start, end, float(slack.group(1)), worst


def main():
    for name in sys.argv[1:]:
        with open(name) as report:
            text = report.read()
        found = list(paths(text))
        if not found:
            raise SystemExit(f"{name}: no path")
        print(name)
        for start, end, slack, (delay, stage) in found:
            print(f"  {slack * 1000:7.1f} ps  {start} -> {end}  largest stage {delay * 1000:.1f} ps at {stage}")


if __name__ == "__main__":
    main()
