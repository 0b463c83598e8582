#!/usr/bin/env python3
import argparse
import os
import re
import sys

THRESHOLDS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "FF", "TT")
FILE_NAME = "asap7sc7p5t_SEQ_{threshold}_{corner}_nldm_220123.lib"
ICG_CELLS = 10
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*combinational_fall\s*;\s*$")
GROUP = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*$")


class ViewError(Exception):
    pass


def structure(line, state):
    # code of a line without comments and strings, so that braces are counted
    code = []
    position = 0
    while position < len(line):
        if state == "comment":
            end = line.find("*/", position)
            if end < 0:
                break
            position = end + 2
            state = None
        elif state == "string":
            end = line.find('"', position)
            if end < 0:
                break
            code.append('""')
            position = end + 1
            state = None
        elif line.startswith("/*", position):
            state = "comment"
            position += 2
        elif line[position] == '"':
            state = "string"
            position += 1
        else:
            code.append(line[position])
            position += 1
    return "".join(code), state


def derive(source):
    # The condition (ENA) + (!ENA * SE) is dropped from each clock gate's
    # fall-only GCLK arc, because with it a gate whose enable is held high
    # keeps that arc alone and passes no rising edge.
    output = []
    changed = {}
    stack = []
    buffered = None
    state = None
    previous = ""
    with open(source) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        code, state = structure(line, state)
        if buffered is not None:
            buffered.append(line)
        else:
            output.append(line)
        for part in re.split(r"([{}])", code):
            if part == "{":
                match = GROUP.search(previous)
                if not match:
                    raise ViewError(f"{source} line {number}: group without a name")
                stack.append((match.group(1), match.group(2)))
                if [kind for kind, _ in stack[-3:]] == ["cell", "pin", "timing"] and \
                        stack[-3][1].startswith("ICG") and stack[-2][1] == "GCLK":
                    if buffered is not None:
                        raise ViewError(f"{source} line {number}: nested timing group")
                    buffered = [output.pop()]
            elif part == "}":
                if not stack:
                    raise ViewError(f"{source} line {number}: unbalanced brace")
                kind, _ = stack.pop()
                if kind == "timing" and buffered is not None:
                    cell = stack[-2][1]
                    conditions = [row for row in buffered if CONDITION.match(row)]
                    if any(TIMING_TYPE.match(row) for row in buffered) and conditions:
                        if len(conditions) != 1:
                            raise ViewError(f"{source}: {cell} GCLK arc ending on line {number} has {len(conditions)} conditions")
                        buffered.remove(conditions[0])
                        changed[cell] = changed.get(cell, 0) + 1
                    output.extend(buffered)
                    buffered = None
            elif part.strip():
                previous = part
    if stack or state or buffered is not None:
        raise ViewError(f"{source}: file ends inside a group or comment")
    cells = set()
    for line in lines:
        match = re.match(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", line)
        if match:
            cells.add(match.group(1))
    return output, changed, cells, len(lines)


def main():
    parser = argparse.ArgumentParser(description="SEQ views with the conditional fall-only GCLK arc made unconditional")
    parser.add_argument("--corner", required=True, choices=CORNERS)
    parser.add_argument("--out", required=True, help="folder for the derived views")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                        help="folder of the kit's Liberty files")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    written = []
    try:
        for threshold in THRESHOLDS:
            name = FILE_NAME.format(threshold=threshold, corner=args.corner)
            source = os.path.join(args.kit, name)
            if not os.path.isfile(source):
                raise ViewError(f"no {source}")
            if os.path.realpath(source) == os.path.realpath(os.path.join(args.out, name)):
                raise ViewError(f"{source} would be written over")
            output, changed, cells, count = derive(source)
            total = sum(changed.values())
            if total != ICG_CELLS or len(cells) != ICG_CELLS or set(changed) != cells or set(changed.values()) != {1}:
                raise ViewError(f"{source}: {total} arcs changed in {len(changed)} of {len(cells)} clock-gate cells, "
                                f"expected exactly one in each of {ICG_CELLS}")
            target = os.path.join(args.out, name)
            with open(target + ".tmp", "w") as handle:
                handle.writelines(output)
            written.append(target)
            print(f"{name}: {total} GCLK fall arcs made unconditional, {len(output)} of {count} lines kept")
    except (ViewError, OSError) as error:
        for target in written:
            os.remove(target + ".tmp")
        print(f"seq_views: {error}", file=sys.stderr)
        return 1
    for target in written:
        os.replace(target + ".tmp", target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
