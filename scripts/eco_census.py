#!/usr/bin/env python3
"""Standard cells and hold buffers of layout stages, stage against stage, from their DEFs."""
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_census: no {name} section in {path}")
    declared = int(text[start:].split(None, 2)[1])
    return declared, text[text.find(";", start) + 1:end]


def read_stage(path):
    with open(path) as handle:
        text = handle.read()
    declared, body = section(text, "COMPONENTS", path)
    cells = {}
    for match in COMPONENT.finditer(body):
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        if placed is None:
            sys.exit(f"eco_census: unplaced component {name} in {path}")
        cells[name] = (master, int(placed.group(2)), int(placed.group(3)))
    if len(cells) != declared:
        sys.exit(f"eco_census: {path} declares {declared} components, read {len(cells)}")
    declared, body = section(text, "NETS", path)
    nets = {}
    for match in NET.finditer(body):
        nets[match.group(1)] = CONNECTION.findall(match.group(2))
    if len(nets) != declared:
        sys.exit(f"eco_census: {path} declares {declared} nets, read {len(nets)}")
    logic = {name: cell for name, cell in cells.items() if not PHYSICAL.match(cell[0])}
    return logic, nets


def endpoints(buffers, nets):
    """The pins behind each hold buffer, through any chain of hold buffers."""
    output = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == "Y" and inst.startswith("hold"):
                output[inst] = net
    reached = collections.Counter()
    for buffer in buffers:
        if buffer not in output:
            sys.exit(f"eco_census: hold buffer {buffer} drives no net")
        ends, queue = set(), [buffer]
        while queue:
            driver = queue.pop()
            for inst, pin in nets[output[driver]]:
                if inst == driver:
                    continue
                if inst.startswith("hold") and pin == "A" and inst in output:
                    queue.append(inst)
                else:
                    ends.add(f"{inst}/{pin}")
        for end in ends:
            reached[end] += 1
    return reached


def compare(label, before, after):
    (cells_before, _), (cells_after, nets_after) = before, after
    added = [name for name in cells_after if name not in cells_before]
    removed = [name for name in cells_before if name not in cells_after]
    common = [name for name in cells_after if name in cells_before]
    resized = [name for name in common if cells_after[name][0] != cells_before[name][0]]
    moved = [name for name in common if cells_after[name][1:] != cells_before[name][1:]]
    hold = [name for name in added if name.startswith("hold")]
    print(f"{label}: {len(cells_before)} -> {len(cells_after)} standard cells "
          f"({len(cells_after) - len(cells_before):+d})")
    print(f"  added {len(added)} (hold buffers {len(hold)}), removed {len(removed)}, "
          f"resized {len(resized)}, moved {len(moved)}")
    masters = collections.Counter(cells_after[name][0] for name in added)
    for master, count in masters.most_common(4):
        print(f"    added {master}: {count}")
    reached = endpoints(hold, nets_after)
    pins = collections.Counter(end.rsplit("/", 1)[1] for end in reached)
    depth = collections.Counter(reached.values())
    print(f"  hold buffers reach {len(reached)} endpoints; pins "
          + ", ".join(f"{pin} {count}" for pin, count in pins.most_common(3))
          + "; buffers an endpoint " + ", ".join(f"{k}: {v}" for k, v in sorted(depth.items())))
    return set(reached)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", nargs="+", help="LABEL=DEF, in the order of the flow")
    args = parser.parse_args()
    if len(args.stages) < 2:
        sys.exit("eco_census: give two stages or more")
    stages = []
    for entry in args.stages:
        label, _, path = entry.partition("=")
        stages.append((label, read_stage(path)))
    rounds = []
    for (first, before), (second, after) in zip(stages, stages[1:]):
        rounds.append((second, compare(f"{first} -> {second}", before, after)))
    for (first, ends_first), (second, ends_second) in zip(rounds, rounds[1:]):
        common = ends_first & ends_second
        print(f"endpoints repaired in both {first} and {second}: {len(common)}")


if __name__ == "__main__":
    main()
