#!/usr/bin/env python3
"""Hold buffers of the shift round: timing views, the round's buffers and their table."""
import argparse
import collections
import gzip
import pathlib
import re
import statistics
import sys

GROUP_OPEN = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
CONDITION = 'when : "(ENA) + (!ENA * SE)";'
GATES_PER_FILE = 10
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
INSERTED = re.compile(r"Inserted (\d+) hold buffers")
HOLD_PREFIX = "hold"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    sys.exit(f"hold_buffers: {text}")


def derive_view(source, target):
    """Copy a sequential Liberty file without the enabled condition on the clock gates' GCLK fall arc.

    With ENA held at 1 the timer keeps only that conditional arc and drops the
    unconditional rise arc, so the sinks behind such a gate get no rising edge.
    """
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rt") as handle:
        lines = handle.readlines()
    stack = []
    kept = []
    group = None
    dropped = 0
    for line in lines:
        match = GROUP_OPEN.match(line)
        for _ in range(line.count("{")):
            stack.append((match.group(1), match.group(2)) if match else ("", ""))
            if [kind for kind, _ in stack[-3:]] == ["cell", "pin", "timing"] and stack[-2][1] == "GCLK" \
                    and stack[-3][1].startswith("ICG"):
                group = []
        if group is not None:
            group.append(line)
        else:
            kept.append(line)
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{source}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "timing" and group is not None:
                if any("timing_type : combinational_fall;" in text for text in group) \
                        and sum(text.strip() == CONDITION for text in group) == 1:
                    group = [text for text in group if text.strip() != CONDITION]
                    dropped += 1
                kept.extend(group)
                group = None
    if stack:
        fail(f"{source}: {len(stack)} groups left open")
    if dropped != GATES_PER_FILE:
        fail(f"{source}: dropped the condition of {dropped} clock gate arcs, expected {GATES_PER_FILE}")
    target.write_text("".join(kept))
    return dropped


def views(args):
    args.out.mkdir(parents=True, exist_ok=True)
    for source in args.libraries:
        dropped = derive_view(source, args.out / source.name.removesuffix(".gz"))
        print(f"{source.name}: condition dropped on {dropped} GCLK fall arcs")


def components(path):
    cells = {}
    declared = None
    counted = 0
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                counted += 1
            if match and not PHYSICAL.match(match.group(2)):
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if declared is None or counted != declared:
        fail(f"{path}: read {counted} placed components of {declared}")
    return cells


def shift_round(args):
    stage = args.stage.with_suffix("")
    before = components(args.before)
    after = components(stage.with_suffix(".def"))
    final = components(args.final)
    reports = INSERTED.findall(stage.with_suffix(".log").read_text())
    if len(reports) != 1:
        fail(f"{stage}.log reports hold insertion {len(reports)} times, expected once")
    reported = int(reports[0])

    added = sorted(name for name in after if name not in before)
    removed = [name for name in before if name not in after]
    resized = [name for name in before if name in after and before[name][0] != after[name][0]]
    buffers = [name for name in added if name.startswith(HOLD_PREFIX)]
    print(f"{args.before.name} -> {stage.name}.def: {len(added)} cells added, {len(buffers)} of them named "
          f"{HOLD_PREFIX}*, {len(removed)} removed, {len(resized)} resized")
    print(f"{stage.name}.log: {reported} hold buffers inserted")
    later = [name for name in final if name.startswith(HOLD_PREFIX) and name not in after]
    missing = [name for name in buffers if name not in final]
    changed = [name for name in buffers if name in final and final[name] != after[name]]
    print(f"{args.final.name}: {len(buffers) - len(missing)} of the round's buffers present, {len(changed)} of them "
          f"resized or moved since; {len(later)} {HOLD_PREFIX}* cells added by later rounds")
    if len(added) != len(buffers):
        fail(f"{len(added) - len(buffers)} added cells do not follow the hold buffer naming")
    if len(buffers) != reported:
        fail(f"the round added {len(buffers)} hold buffers and its log reports {reported}")
    if missing:
        fail(f"{len(missing)} of the round's buffers are not in {args.final}, first {missing[0]}")

    masters = collections.Counter(final[name][0] for name in buffers)
    print("masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        for name in buffers:
            master, x, y = final[name]
            handle.write(f"{name} {master} {x} {y}\n")


GROUPS = {
    "si_leaf": "SI pin, same leaf",
    "si_across": "SI pin, across leaves",
    "d_branches": "D pin, across branches",
    "other": "other",
}
ENDPOINT_FIELDS = ["name", "kind", "slack", "start", "launch_leaf", "launch_root", "launch_gates",
                   "capture_leaf", "capture_root", "capture_gates", "latch", "count", "added"]


def read_session(path):
    if not path.exists():
        fail(f"{path} is missing")
    session = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        session[fields[0]].append(fields[1:])
    times = dict(session["TIME"])
    if "total" not in times or not session["SESSION"] or not session["WORST"]:
        fail(f"{path} is incomplete")
    session["seconds"] = float(times["total"])
    session["worst"] = float(session["WORST"][0][0])
    return session


def endpoints_of(session, path):
    endpoints = {}
    for fields in session["ENDPOINT"]:
        if len(fields) != len(ENDPOINT_FIELDS):
            fail(f"{path}: endpoint line with {len(fields)} fields")
        endpoints[fields[0]] = dict(zip(ENDPOINT_FIELDS, fields))
    return endpoints


def endpoint_class(endpoint):
    """Group of an endpoint, and what sets it apart within the group."""
    kind = endpoint["kind"]
    if endpoint["slack"] == "-":
        return "other", "no hold check"
    launch, capture = endpoint["launch_root"], endpoint["capture_root"]
    if kind == "SI":
        if endpoint["launch_leaf"] == endpoint["capture_leaf"] and endpoint["latch"] == "0":
            return "si_leaf", "same leaf"
        gates = "same" if endpoint["launch_gates"] == endpoint["capture_gates"] else "different"
        detail = f"different leaf, {gates} clock gates"
        if launch != capture:
            detail += ", across branches"
        if endpoint["latch"] == "1":
            detail += ", lockup latch on the path"
        return "si_across", detail
    if kind == "D":
        if launch == capture:
            return "other", f"D pin within the branch of {launch}"
        through = endpoint["launch_gates"].replace(",", ", ")
        return "d_branches", f"{launch}{'' if through == '-' else f' (through {through})'} to {capture}"
    return "other", f"{kind} pin"


def groups(args):
    now = read_session(args.now)
    endpoints = endpoints_of(now, args.now)
    classes = {name: endpoint_class(endpoint) for name, endpoint in endpoints.items()}
    lines = []
    buffers = collections.Counter()
    for name, master, area, ends in now["BUFFER"]:
        served = {classes[end][0] for end in ends.split()}
        if not served:
            fail(f"buffer {name} serves no timing endpoint")
        group = served.pop() if len(served) == 1 else "other"
        buffers[group] += 1
        lines.append(f"buffer {name} {group}")
    for name in sorted(endpoints):
        lines.append(f"endpoint {name} {classes[name][0]}")
    args.out.write_text("\n".join(lines) + "\n")
    details = collections.Counter(classes.values())
    for group in GROUPS:
        print(f"{group}: {buffers[group]} buffers, " + ", ".join(
            f"{count} {detail}" for (name, detail), count in sorted(details.items()) if name == group))
    if sum(buffers.values()) != len(now["BUFFER"]):
        fail("not every buffer has a group")


def figure(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def spread(values):
    """Worst and median of a list of slacks in ps."""
    if not values:
        return None, None
    return min(values), statistics.median(values)


def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def slacks(rows, names, where):
    values = []
    for name in names:
        if name not in rows:
            fail(f"{where} has no slack at {name}")
        if rows[name] != "-":
            values.append(float(rows[name]))
    return values


def table(args):
    group_of = {}
    buffer_group = {}
    for line in args.groups.read_text().splitlines():
        kind, name, group = line.split()
        (buffer_group if kind == "buffer" else group_of)[name] = group
    names = [group for group in GROUPS if group in buffer_group.values()]

    sessions = {}
    for path in sorted(args.sessions.glob("*.tsv")):
        sessions[path.stem] = read_session(path)
    for name in ["now-fast", "now-slow"] + [f"{group}-{corner}" for group in names for corner in ("fast", "slow")]:
        if name not in sessions:
            fail(f"no session {name} in {args.sessions}")
    now = {corner: endpoints_of(sessions[f"now-{corner}"], corner) for corner in ("fast", "slow")}
    if set(now["fast"]) != set(now["slow"]) or set(now["fast"]) != set(group_of):
        fail("the sessions and the groups list different endpoints")

    buffers = {}
    for corner in ("fast", "slow"):
        leakage = dict(sessions[f"now-{corner}"]["LEAKAGE"])
        for name, master, area, ends in sessions[f"now-{corner}"]["BUFFER"]:
            entry = buffers.setdefault(name, {"master": master, "area": float(area)})
            entry[corner] = float(leakage[name])
    if set(buffers) != set(buffer_group):
        fail("the sessions and the groups list different buffers")

    details = collections.defaultdict(collections.Counter)
    for name, endpoint in now["fast"].items():
        group, detail = endpoint_class(endpoint)
        details[group][detail] += 1

    lines = [f".. generated by make hold-buffers (scripts/hold_buffers.tcl, scripts/hold_buffers.py) "
             f"from {args.database}; do not edit", "",
             f".. parasitics: {args.parasitics}/FF.spef and SS.spef", ""]

    if not sessions["now-fast"]["HOLD_CELLS"]:
        fail("the fast session has no count of hold buffers")
    hold_cells = int(sessions["now-fast"]["HOLD_CELLS"][0][0])
    lines += ["Buffers by group", "----------------", "",
              f"The database holds {hold_cells} buffers named by the hold repair, {len(buffers)} of them from the "
              f"round {args.round}. Leakage is the timer's power report at each corner.", ""]
    body = []
    total = {"count": 0, "area": 0.0, "fast": 0.0, "slow": 0.0, "ends": 0}
    for group in names:
        members = [buffers[name] for name, of in buffer_group.items() if of == group]
        masters = collections.Counter(entry["master"].split("_")[0] for entry in members)
        ends = [name for name, of in group_of.items() if of == group]
        row = {"count": len(members), "area": sum(entry["area"] for entry in members),
               "fast": sum(entry["fast"] for entry in members) * 1e9,
               "slow": sum(entry["slow"] for entry in members) * 1e9, "ends": len(ends)}
        for key in total:
            total[key] += row[key]
        cells = ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
        body.append([GROUPS[group], str(row["count"]), cells, f"{row['area']:.2f}", f"{row['fast']:.2f}",
                     f"{row['slow']:.2f}", str(row["ends"])])
    body.append(["all", str(total["count"]), "", f"{total['area']:.2f}", f"{total['fast']:.2f}",
                 f"{total['slow']:.2f}", str(total["ends"])])
    lines += rst_table(["group", "buffers", "cells", "area (um2)", "leakage FF (nW)", "leakage SS (nW)",
                        "endpoints"], body)

    lines += ["", "Endpoints by group", "------------------", ""]
    body = [[GROUPS[group], detail, str(count)] for group in names for detail, count in sorted(details[group].items())]
    lines += rst_table(["group", "endpoints", "count"], body)
    scan = [endpoint for endpoint in now["fast"].values() if endpoint["kind"] == "SI"]
    across = sum(endpoint["launch_root"] != endpoint["capture_root"] for endpoint in scan)
    latched = sum(endpoint["latch"] == "1" for endpoint in scan)
    roots = ", ".join(f"{root} ({cell})" for root, cell in sessions["now-fast"]["ROOT"])
    lines += ["", f"Of the {len(scan)} SI endpoints, {across} lie across branches and {latched} have a lockup latch "
              "on their worst path. A branch is named by its root cell, the first cell that is neither a buffer nor "
              f"an inverter on the way from the clock port to the register. The endpoints reach these roots: {roots}."]

    for corner, check, title in (("fast", "hold", "Hold slack at FF in scan_shift (ps)"),
                                 ("slow", "setup", "Setup slack at SS in scan_shift (ps)")):
        lines += ["", title, "-" * len(title), ""]
        body = []
        for group in names:
            ends = [name for name, of in group_of.items() if of == group]
            current = slacks({name: now[corner][name]["slack"] for name in ends}, ends, f"now-{corner}")
            sign = -1.0 if check == "hold" else 1.0
            estimate = [float(now[corner][name]["slack"]) + sign * float(now[corner][name]["added"])
                        for name in ends if now[corner][name]["slack"] != "-"]
            scratch = {fields[0]: fields[2] for fields in sessions[f"{group}-{corner}"]["SLACK"]}
            without = slacks(scratch, ends, f"{group}-{corner}")
            if len(without) != len(current):
                fail(f"{group}-{corner} times {len(without)} of the {len(current)} endpoints timed as it is")
            row = [GROUPS[group], str(len(current)), *map(figure, spread(current)), *map(figure, spread(without)),
                   str(sum(value < 0 for value in without))]
            if check == "hold":
                row.append(str(sum(value < args.margin for value in without)))
            row += [*map(figure, spread(estimate)), figure(sessions[f"{group}-{corner}"]["worst"])]
            body.append(row)
        header = ["group", "endpoints", "now worst", "now median", "without worst", "without median", "without below 0"]
        if check == "hold":
            header.append(f"without below {args.margin:+.0f}")
        header += ["path estimate worst", "path estimate median", "design worst without"]
        lines += rst_table(header, body)
        lines += ["", f"The design's worst {check} slack as it is: {figure(sessions[f'now-{corner}']['worst'])} ps."]
    lines += ["", "A figure without a group comes from a session in which that group's buffers were removed from a "
              "copy of the database in memory. Each net that a removal joined takes the extracted capacitance and "
              "Elmore delays of the nets it replaces, so these figures are estimates. The path estimate is the slack "
              "as it is less (hold) or plus (setup) the delay of the round's buffers on the worst path. It keeps the "
              "buffers' sharp slew at the endpoint and so the library hold time that goes with it, and reads lower "
              "than the session. Paths into the SRAM macros rest on their typical-only timing views and are "
              "estimates as well."]

    lines += ["", "Sessions", "--------", ""]
    body = []
    for name, session in sorted(sessions.items(), key=lambda item: (not item[0].startswith("now-"), item[0])):
        if name.startswith("now-"):
            removed, joined = "0", "0"
        elif session["REMOVED"] and session["JOINED"]:
            removed, joined = session["REMOVED"][0][0], session["JOINED"][0][0]
        else:
            fail(f"session {name} reports no removal")
        body.append([name, removed, joined, f"{session['seconds']:.0f}"])
    lines += rst_table(["session", "buffers removed", "nets joined", "wall time (s)"], body)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("views", help="sequential Liberty copies for the timing sessions")
    command.add_argument("libraries", nargs="+", type=pathlib.Path)
    command.add_argument("--out", type=pathlib.Path, required=True)
    command.set_defaults(run=views)
    command = commands.add_parser("round", help="the buffers that one hold round inserted")
    command.add_argument("stage", type=pathlib.Path, help="the round's stage, its DEF and log beside it")
    command.add_argument("--before", type=pathlib.Path, required=True, help="DEF of the stage before the round")
    command.add_argument("--final", type=pathlib.Path, required=True, help="DEF of the database analysed")
    command.add_argument("-o", "--out", type=pathlib.Path, required=True)
    command.set_defaults(run=shift_round)
    command = commands.add_parser("groups", help="group the round's buffers by the endpoints they serve")
    command.add_argument("now", type=pathlib.Path, help="the fast corner's session on the database as it is")
    command.add_argument("-o", "--out", type=pathlib.Path, required=True)
    command.set_defaults(run=groups)
    command = commands.add_parser("table", help="reStructuredText table of the sessions")
    command.add_argument("sessions", type=pathlib.Path)
    command.add_argument("--groups", type=pathlib.Path, required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--parasitics", required=True)
    command.add_argument("--round", required=True, help="stage of the round")
    command.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    command.add_argument("-o", "--out", type=pathlib.Path, required=True)
    command.set_defaults(run=table)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
