"""Table of setup paths from the expanded reports of scripts/worst_paths.tcl."""

import argparse
import pathlib
import re
import sys

PIN_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
NOTE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z_].*?)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_block(text):
    lines = text.splitlines()
    path = {"start": None, "end": None, "group": None, "clocks": []}
    table = []
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            path["start"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        clocked = CLOCKED_BY.search(line)
        if clocked and index < 6:
            path["clocks"].append(clocked.group(1))
        match = PIN_LINE.match(line)
        if match:
            table.append(("pin", float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
            continue
        match = SLACK_LINE.match(line)
        if match:
            path["slack"] = float(match.group(1))
            continue
        match = NOTE_LINE.match(line)
        if match:
            table.append(("note", float(match.group(1)), float(match.group(2)), match.group(3), ""))
            continue
        if line.strip().endswith("data arrival time") and not any(row[0] == "split" for row in table):
            table.append(("split", 0.0, 0.0, "", ""))
    if path["start"] is None or "slack" not in path or not any(row[0] == "split" for row in table):
        raise ValueError(f"path not read: {lines[:3]}")
    split = next(index for index, row in enumerate(table) if row[0] == "split")
    launch, capture = table[:split], table[split + 1:]

    # launch clock and data path
    edge = next((row[2] for row in launch if row[0] == "note" and row[3].startswith("clock ") and "edge" in row[3]), 0.0)
    start = path["start"]
    clock_pin = next((index for index, row in enumerate(launch) if row[0] == "pin" and instance_of(row[3]) == start
                      and "/" in row[3]), None)
    if clock_pin is not None:
        launch_arrival = launch[clock_pin][2] - edge
        data = [row for row in launch[clock_pin + 1:] if row[0] == "pin"]
    else:
        port_line = next(index for index, row in enumerate(launch) if row[0] == "pin" and row[3] == start)
        before = [row for row in launch[:port_line] if row[0] == "note" and "external delay" in row[3]]
        launch_arrival = (before[0][2] - before[0][1] - edge) if before else None
        data = [row for row in launch[port_line:] if row[0] == "pin"]
    if any(row[0] == "note" and "max_delay" in row[3] for row in capture):
        launch_arrival = None

    cell = 0.0
    wire = 0.0
    previous = None
    for row in data:
        if previous is None or instance_of(row[3]) == instance_of(previous[3]):
            cell += row[1]
        else:
            wire += row[1]
        previous = row
    inner = {instance_of(row[3]) for row in data} - {start, instance_of(path["end"]), path["end"]}
    path.update(cell=cell, wire=wire, levels=len(inner), launch=launch_arrival,
                cells={instance_of(row[3]): row[4] for row in launch + capture if row[0] == "pin"},
                ports={row[3] for row in launch + capture if row[0] == "pin" and "/" not in row[3]})

    # capture clock
    edge = next((row[2] for row in capture if row[0] == "note" and row[3].startswith("clock ") and "edge" in row[3]), None)
    end = path["end"]
    end_pin = next((row for row in capture if row[0] == "pin" and instance_of(row[3]) == end and "/" in row[3]), None)
    if end_pin is not None and edge is not None:
        path["capture"] = end_pin[2] - edge
    else:
        external = [index for index, row in enumerate(capture) if row[0] == "note" and "external delay" in row[3]]
        path["capture"] = capture[external[0] - 1][2] - edge if external and edge is not None and external[0] > 0 else None
    return path


def kind(path):
    cells = path["cells"]
    macro = any(cells.get(name, "").startswith("fake") for name in (path["start"], path["end"]))
    if path["start"].startswith("u_decode.drain_pointer"):
        return "pointer loop"
    if macro:
        return "SRAM"
    if path["group"] == "path delay":
        return "crossing"
    if len(set(path["clocks"])) > 1:
        return "core to cfg"
    if path["start"] in path["ports"] or path["end"] in path["ports"]:
        return "port"
    if path["start"].startswith("u_decode.window_"):
        return "decoder fields"
    return "other"


def read_report(file):
    text = file.read_text()
    blocks = re.split(r"\n(?=Startpoint:)", text)
    return [parse_block(block) for block in blocks if block.lstrip().startswith("Startpoint:")]


def short(name):
    return name.replace("$_DFFE_PP_", "").replace("$_SDFFE_PP0P_", "").replace("$_DFF_P_", "")


def show(value):
    return "n/a" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()
    try:
        worst = read_report(args.folder / "worst_setup.rpt")
        extra = {name: read_report(args.folder / f"{name}.rpt") for name in ("pointer_loop", "from_macros", "to_macros")}
    except (OSError, ValueError, StopIteration) as error:
        print(f"MISS worst_paths  {error}", file=sys.stderr)
        return 1
    if len(worst) < args.count:
        print(f"MISS worst_paths  {len(worst)} paths read, {args.count} wanted", file=sys.stderr)
        return 1

    seen = set()
    ranked = []
    for path in sorted(worst, key=lambda path: path["slack"]):
        if path["end"] not in seen:
            seen.add(path["end"])
            ranked.append(path)
    header = "rank slack start end group levels cell wire launch capture"
    print(header)
    for rank, path in enumerate(ranked[:args.count], 1):
        print(rank, f"{path['slack']:.1f}", short(path["start"]), short(path["end"]), kind(path), path["levels"],
              f"{path['cell']:.1f}", f"{path['wire']:.1f}", show(path["launch"]), show(path["capture"]))
    print()
    print("worst by cause")
    groups = {}
    for path in ranked + [path for paths in extra.values() for path in paths]:
        groups.setdefault(kind(path), []).append(path)
    for name, paths in sorted(groups.items()):
        path = min(paths, key=lambda path: path["slack"])
        print(name, f"{path['slack']:.1f}", short(path["start"]), short(path["end"]), path["levels"],
              f"{path['cell']:.1f}", f"{path['wire']:.1f}", show(path["launch"]), show(path["capture"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
