#!/usr/bin/env python3
"""Splice the wiring of routed nets into a DEF.

An ECO stage routes its touched nets in a scratch session where every
other net is held as special wiring (eco/grade_1200/route_held.py). This script
takes the NETS entries of the touched nets from that session's DEF and puts
them in place of the same, unrouted, entries of the edited DEF. Every other
line of the edited DEF is copied as it is. It stops if a touched net is
missing from either file, is routed in the edited DEF already, has no
wiring in the routed DEF, or connects other pins in the two files.
"""

import argparse
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.readlines()


def net_entries(lines, path):
    """Return (start, end) of the NETS section and each entry's line span."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith("NETS "):
            start = index
        elif start is not None and line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"def_splice: no NETS section in {path}")
    entries = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith("- "):
            sys.exit(f"def_splice: {path} line {index + 1} does not start a net: {line.strip()}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"def_splice: {path}: entry of {name} does not end")
        entries[name] = (first, index + 1)
        index += 1
    return entries


def connections(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    head = text.split(" + ROUTED ")[0].rstrip(" ;")
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="edited DEF, touched nets without wiring")
    parser.add_argument("routed", help="DEF of the scratch session that routed the touched nets")
    parser.add_argument("nets", help="file with one touched net a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        sys.exit("def_splice: no touched nets")
    edited = read_lines(args.edited)
    routed = read_lines(args.routed)
    edited_entries = net_entries(edited, args.edited)
    routed_entries = net_entries(routed, args.routed)

    replace = {}
    for name in touched:
        def_name = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in edited_entries else def_name
        if key not in edited_entries:
            sys.exit(f"def_splice: {name} is not among the edited DEF's nets")
        if key not in routed_entries:
            sys.exit(f"def_splice: {name} is not among the routed DEF's nets")
        old = edited_entries[key]
        new = routed_entries[key]
        if any("+ ROUTED" in line for line in edited[old[0]:old[1]]):
            sys.exit(f"def_splice: {name} is routed in the edited DEF already")
        if not any("+ ROUTED" in line for line in routed[new[0]:new[1]]):
            sys.exit(f"def_splice: {name} has no wiring in the routed DEF")
        if connections(edited, old) != connections(routed, new):
            sys.exit(f"def_splice: {name} connects other pins in the two files")
        replace[old[0]] = (old[1], routed[new[0]:new[1]])

    out = []
    index = 0
    while index < len(edited):
        if index in replace:
            end, lines = replace[index]
            out.extend(lines)
            index = end
        else:
            out.append(edited[index])
            index += 1
    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"def_splice: {len(replace)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
