#!/usr/bin/env python3
"""Hold buffers of a layout by the round that inserted them, the endpoints they serve and their cost."""
import argparse
import collections
import pathlib
import re
import sys

from hold_buffers import components, rst_table

# The hold repair names its buffers hold<n>, the hand-made ECOs eco<n>_hold_<n>
# and the speed grade grade_hold_<n>.
# Setup, slew and wire repair buffers are named rebuffer, split, load_slew
# and wire, so the name and a buffer master tell the two apart.
HOLD_NAME = re.compile(r"^(hold\d+|eco\d+_hold_\d+|grade_hold_\d+)$")
BUFFER_MASTER = re.compile(r"^BUFx\w*_ASAP7_75t_(R|L|SL)$")

# stage DEF, round whose buffers it adds first
ROUNDS = [
    ("4_1_cts", "before the tree round"),
    ("4_cts", "tree"),
    ("5_1_grt", "global route"),
    ("5_route", "detail route"),
    ("6_final", "final"),
    ("7_1_shift", "shift"),
    ("7_eco", "functional"),
    ("8_eco1", "ECO 1"),
    ("9_eco2", "ECO 2"),
    ("8_grade", "1,200 MHz grade"),
]
ROUND_OF = dict(ROUNDS)
KINDS = ["SI", "D", "macro", "other"]
RELATIONS = ["same leaf", "across leaves", "across branches"]


def fail(text):
    sys.exit(f"hold_account: {text}")


def stage_of(path):
    stage = pathlib.Path(path).name.removesuffix(".def")
    if stage not in ROUND_OF:
        fail(f"{path} is not a stage DEF of the flow ({', '.join(name for name, _ in ROUNDS)})")
    return stage


def last_def(paths):
    order = [name for name, _ in ROUNDS]
    return max(paths, key=lambda path: order.index(stage_of(path)))


def hold_cells(cells):
    return {name: entry for name, entry in cells.items()
            if HOLD_NAME.match(name) and BUFFER_MASTER.match(entry[0])}


def by_round(paths):
    """Round of every hold buffer of the last DEF, by the first DEF that holds it."""
    order = [name for name, _ in ROUNDS]
    stages = sorted(((stage_of(path), pathlib.Path(path)) for path in paths), key=lambda item: order.index(item[0]))
    if len({stage for stage, _ in stages}) != len(stages):
        fail("a stage is given twice")
    given = {stage for stage, _ in stages}
    missing = [name for name, _ in ROUNDS[:7] if name not in given and name != "5_route"]
    if missing:
        fail(f"no DEF of stage {', '.join(missing)}, so the round of some buffers would be wrong")
    for _, path in stages:
        if not path.is_file():
            fail(f"{path} is missing")
        with open(path, "rb") as handle:
            handle.seek(max(0, path.stat().st_size - 64))
            if not handle.read().rstrip().endswith(b"END DESIGN"):
                fail(f"{path} does not end with END DESIGN")
    seen = {}
    last = {}
    for stage, path in stages:
        last = hold_cells(components(path))
        for name in last:
            seen.setdefault(name, stage)
        print(f"{path}: {len(last)} hold buffers", file=sys.stderr)
    rounds = {name: ROUND_OF[seen[name]] for name in last}
    removed = len(seen) - len(last)
    return stages, rounds, last, removed


def count(args):
    stages, rounds, _, removed = by_round(args.defs)
    tally = collections.Counter(rounds.values())
    final = stages[-1][1]
    print(f"hold buffers of {final} by the round that inserted them")
    for _, name in ROUNDS:
        if tally[name]:
            print(f"  {name:24s} {tally[name]:6d}")
    total = sum(tally.values())
    print(f"  {'total':24s} {total:6d}")
    if removed:
        print(f"  ({removed} hold buffers of earlier stages are gone by {final.name})")
    if args.limit is not None:
        verdict = "PASS" if total <= args.limit else "FAIL"
        print(f"hold buffer count {verdict}: {total} against a limit of {args.limit}")
        return 0 if total <= args.limit else 1
    return 0


def slug(round_name):
    return round_name.lower().replace(" ", "_")


def hold_endpoints(path):
    """Endpoints and worst hold slack (ps) with their start, from sign-off's timing facts."""
    if not path.is_file():
        fail(f"{path} is missing")
    endpoints = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != ["slack", "min", "hold"]:
                continue
            if len(fields) < 7:
                fail(f"{path}:{number} not understood")
            endpoints[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not endpoints:
        fail(f"{path} has no hold slack")
    return endpoints


def lists(args):
    _, rounds, cells, _ = by_round(args.defs)
    args.out.mkdir(parents=True, exist_ok=True)
    timed = set()
    for path in args.timing:
        timed.update(hold_endpoints(path))
    netlist = Netlist(last_def(args.defs), read_lef(args.lef))
    pins = set()
    for name in cells:
        pins.update(f"{inst}/{pin}" for inst, pin in netlist.endpoints(name) if f"{inst}/{pin}" in timed)
    with open(args.out / "hold_cells.txt", "w") as handle:
        for name in sorted(cells):
            master, x, y = cells[name]
            handle.write(f"{name} {master} {x} {y} {slug(rounds[name])}\n")
    ends = [f"endpoint {pin} -" for pin in sorted(pins)]
    with open(args.out / "rounds.txt", "w") as handle:
        handle.write("\n".join([f"buffer {name} {slug(rounds[name])}" for name in sorted(cells)] + ends) + "\n")
    with open(args.out / "all.txt", "w") as handle:
        handle.write("\n".join([f"buffer {name} all" for name in sorted(cells)] + ends) + "\n")
    tally = collections.Counter(slug(value) for value in rounds.values())
    print(" ".join(f"{name} {number}" for name, number in tally.items()), f"endpoints {len(pins)}")


def read_lef(paths):
    """Size, pin directions and clock pins of every master."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"area": 0.0, "outputs": set(), "clocks": set(),
                                                      "block": False})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                macro["block"] = True
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                macro["clocks"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is not None and words[1] not in ("PORT",):
                    pin = None
    for name, macro in masters.items():
        if macro["block"]:
            macro["clocks"].add("clk")
    return masters


def read_nets(path):
    """Pins of every net of a DEF, and the net on every instance pin."""
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                declared = int(line.split()[1])
                break
        else:
            fail(f"{path} has no NETS section")
        name = None
        connecting = False
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                words = text.split()
                name = words[1].replace("\\", "")
                nets[name] = []
                connecting = True
                text = " ".join(words[2:])
            if not connecting:
                continue
            if "+" in text.split() or text.endswith(";"):
                text = text.split(" + ")[0].split(";")[0]
                if not text.startswith("("):
                    text = text.split("+")[0]
                connecting = False
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                nets[name].append((inst.replace("\\", ""), pin))
    if len(nets) != declared:
        fail(f"{path}: read {len(nets)} nets of {declared}")
    net_of = {}
    for name, pins in nets.items():
        for pin in pins:
            net_of[pin] = name
    return nets, net_of


class Netlist:
    def __init__(self, def_path, masters):
        self.cells = {name.replace("\\", ""): entry for name, entry in components(def_path).items()}
        self.nets, self.net_of = read_nets(def_path)
        self.masters = masters
        for name, (master, _, _) in self.cells.items():
            if master not in masters:
                fail(f"{def_path}: {name} is a {master}, which no LEF describes")

    def master(self, inst):
        return self.masters[self.cells[inst][0]]

    def is_register(self, inst):
        return inst in self.cells and bool(self.master(inst)["clocks"])

    def sinks(self, inst, pin):
        net = self.net_of.get((inst, pin))
        if net is None:
            return []
        return [entry for entry in self.nets[net] if entry != (inst, pin) and
                (entry[0] == "PIN" or entry[1] not in self.master(entry[0])["outputs"])]

    def endpoints(self, buffer, limit=12):
        """Register, macro and port inputs reached from a buffer's output."""
        found = set()
        frontier = [(buffer, "Y")]
        seen = set()
        for _ in range(limit):
            following = []
            for inst, pin in frontier:
                for sink in self.sinks(inst, pin):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if sink[0] == "PIN" or self.is_register(sink[0]):
                        found.add(sink)
                    else:
                        following += [(sink[0], output) for output in self.master(sink[0])["outputs"]]
            frontier = following
            if not frontier:
                break
        if frontier:
            fail(f"the fanout of {buffer} runs deeper than {limit} cells")
        return found

    def clock_net(self, inst):
        for pin in self.master(inst)["clocks"]:
            if (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None


def endpoint_kind(netlist, inst, pin):
    if inst == "PIN":
        return "other"
    if netlist.master(inst)["block"]:
        return "macro"
    return pin if pin in ("SI", "D") else "other"


def read_branches(path):
    branch = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["pin", "branch"]:
            fail(f"{path} has no sink table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} not understood")
            branch[fields[0].rsplit("/", 1)[0]] = fields[1]
    if not branch:
        fail(f"{path} lists no sinks")
    return branch


def relation(netlist, branch, start, end):
    """Clock relation of the launch and capture registers of a hold path."""
    launch = start.rsplit("/", 1)[0] if "/" in start else None
    capture = end.rsplit("/", 1)[0]
    if launch is None or launch not in netlist.cells:
        return "from a port"
    launch_leaf, capture_leaf = netlist.clock_net(launch), netlist.clock_net(capture)
    if launch_leaf is not None and launch_leaf == capture_leaf:
        return "same leaf"
    if branch.get(launch) is not None and branch.get(launch) == branch.get(capture):
        return "across leaves"
    return "across branches"


def read_power(path, names):
    """Internal, switching and leakage power in mW of the named instances."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{path} has no instance power header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} not understood")
            name = fields[0].replace("\\", "")
            if name in names:
                power[name] = [float(value) * 1e3 for value in fields[2:5]]
    missing = names - set(power)
    if missing:
        fail(f"{path} has no power for {len(missing)} hold buffers, {sorted(missing)[0]} first")
    return power


def read_session(path):
    if not path.is_file():
        fail(f"session {path} is missing")
    session = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        session[fields[0]].append(fields[1:])
    if not session["REMOVED"] or not session["WORST"] or not session["BEFORE"] or not session["TIME"]:
        fail(f"session {path} is incomplete")
    session["slack"] = {fields[0]: None if fields[2] == "-" else float(fields[2]) for fields in session["SLACK"]}
    return session


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def table(args):
    masters = read_lef(args.lef)
    _, rounds, cells, removed = by_round(args.defs)
    final = last_def(args.defs)
    netlist = Netlist(final, masters)
    branch = read_branches(args.sinks)
    power = read_power(args.power, set(cells))
    modes = [entry.split("=", 1)[0] for entry in args.timing]
    timing = {mode: hold_endpoints(pathlib.Path(entry.split("=", 1)[1]))
              for mode, entry in zip(modes, args.timing)}

    # endpoints and clock relation of every buffer
    served = {}
    kind = {}
    related = {}
    order = RELATIONS + ["from a port"]
    for name in cells:
        ends = netlist.endpoints(name)
        if not ends:
            fail(f"hold buffer {name} reaches no register, macro or port")
        served[name] = {f"{inst}/{pin}" for inst, pin in ends if inst != "PIN"} | \
            {pin for inst, pin in ends if inst == "PIN"}
        kinds = {endpoint_kind(netlist, inst, pin) for inst, pin in ends}
        kind[name] = kinds.pop() if len(kinds) == 1 else "other"
        found = set()
        for end in served[name]:
            paths = [timing[mode][end] for mode in modes if end in timing[mode]]
            if paths:
                found.add(relation(netlist, branch, min(paths)[1], end))
        related[name] = max(found, key=order.index) if found else "no hold check"
    relations = [name for name in order + ["no hold check"] if name in related.values()]
    round_names = [name for _, name in ROUNDS if name in rounds.values()]

    # counts by round, kind and relation for the before-and-after table
    if args.tsv:
        groups = collections.defaultdict(list)
        for name in cells:
            groups[(rounds[name], kind[name], related[name])].append(name)
        with open(args.tsv, "w") as handle:
            for (round_name, kind_name, relation_name), members in sorted(groups.items()):
                area = sum(masters[cells[name][0]]["area"] for name in members)
                total_power = sum(sum(power[name][index] for index in range(3)) for name in members)
                handle.write(f"{round_name}\t{kind_name}\t{relation_name}\t{len(members)}\t{area:.3f}\t{total_power:.5f}\n")

    sessions = {}
    for mode in modes:
        for group in ["all"] + [slug(name) for name in round_names]:
            sessions[(mode, group)] = read_session(args.sessions / f"{mode}-{group}.tsv")
            session = sessions[(mode, group)]
            members = len(cells) if group == "all" else sum(slug(rounds[name]) == group for name in cells)
            if int(session["REMOVED"][0][0]) != members:
                fail(f"session {mode}-{group} removed {session['REMOVED'][0][0]} buffers, not {members}")

    def row(label, members, session_group):
        ends = set().union(*(served[name] for name in members))
        area = sum(masters[cells[name][0]]["area"] for name in members)
        internal, switching, leakage = (sum(power[name][index] for name in members) for index in range(3))
        cells_used = collections.Counter(cells[name][0].split("_")[0] for name in members)
        line = [*label, str(len(members)), ", ".join(f"{master} {number}" for master, number in
                                                    sorted(cells_used.items())),
                f"{area:.2f}", f"{switching + internal + leakage:.4f}", f"{leakage * 1e3:.2f}", str(len(ends))]
        for mode in modes:
            with_buffers = worst(timing[mode][end][0] for end in ends if end in timing[mode])
            without = sessions[(mode, session_group(members))]["slack"]
            for end in ends:
                if end in timing[mode] and end not in without:
                    fail(f"session {mode} has no slack at {end}")
            line += [figure(with_buffers), figure(worst(without[end] for end in ends if end in timing[mode]))]
        return line, area, switching + internal + leakage

    header = ["buffers", "cells", "area (um2)", "power (mW)", "leakage (uW)", "endpoints"]
    for mode in modes:
        header += [f"{mode} with", f"{mode} without"]

    lines = [f".. generated by make hold-account (scripts/hold_account.py, scripts/hold_buffers.tcl) from "
             f"{final}; do not edit", "",
             f".. power: {args.power}; timing: {', '.join(args.timing)}; sessions: {args.sessions}", ""]
    total = len(cells)
    lines += [f"The layout holds {total} hold buffers. A cell is a hold buffer when its name is one that the hold "
              "repair gives (hold<n>) or that a hand-made ECO gives (eco<n>_hold_<n>) and its master is a buffer. "
              "Setup, slew and wire repair name their buffers rebuffer, split, load_slew and wire. The round of a "
              "buffer is the stage whose DEF first holds it." +
              (f" {removed} hold buffers of earlier stages are gone by the last stage." if removed else ""), "",
              "A buffer serves the register, macro and port inputs that its output reaches through further hold "
              "buffers and logic. Its kind is the pin that it serves (SI, D, a macro pin, or other), and a buffer "
              "that serves pins of different kinds counts as other. The clock relation compares the clock pins of "
              "the launch and capture registers of each served endpoint's worst hold path at FF over the modes "
              "timed. Same leaf means the same net drives both clock pins. Across leaves means different nets on "
              "one branch of the clock tree (fab root, pix root or core mux, as the clock check's scan_shift sink "
              "table names them). Across branches covers different branches and different clocks. From a port "
              "means the worst path starts at an input port and its input delay. A buffer whose endpoints differ "
              "takes the widest relation among them, and one whose endpoints have no hold check in any mode timed "
              "is listed as such.", "",
              "Power is sign-off's power by instance (switching, internal and leakage, at TT with the workload's "
              "activity). Slack is the worst hold "
              "slack at FF in ps over the endpoints that a group serves. With is sign-off's figure on the layout "
              "as it is. Without is an estimate from a session on sign-off's FF parasitics in which buffers were "
              "removed from a copy in memory and the nets that each removal joined keep the extracted wire of the "
              "nets they replace. The round rows and the round-by-group rows remove that round's buffers, and the "
              "rows by group remove every hold buffer. A dash means no endpoint of the group has a hold check in "
              "that mode.", ""]

    title = "By round"
    lines += [title, "-" * len(title), ""]
    body = []
    for name in round_names:
        members = [cell for cell in cells if rounds[cell] == name]
        body.append(row([name], members, lambda members, name=name: slug(name))[0])
    line, area_all, power_all = row(["all"], list(cells), lambda members: "all")
    body.append(line)
    lines += rst_table(["round"] + header, body)

    title = "By endpoint kind and clock relation"
    lines += ["", title, "-" * len(title), ""]
    body = []
    for kind_name in KINDS:
        for relation_name in relations:
            members = [cell for cell in cells if kind[cell] == kind_name and related[cell] == relation_name]
            if members:
                body.append(row([kind_name, relation_name], members, lambda members: "all")[0])
    lines += rst_table(["kind", "relation"] + header, body)

    title = "By round, endpoint kind and clock relation"
    lines += ["", title, "-" * len(title), ""]
    body = []
    for name in round_names:
        for kind_name in KINDS:
            for relation_name in relations:
                members = [cell for cell in cells if rounds[cell] == name and kind[cell] == kind_name
                           and related[cell] == relation_name]
                if members:
                    body.append(row([name, kind_name, relation_name], members,
                                    lambda members, name=name: slug(name))[0])
    lines += rst_table(["round", "kind", "relation"] + header, body)

    title = "Totals"
    lines += ["", title, "-" * len(title), ""]
    body = [["every hold buffer", str(total), f"{area_all:.2f}", f"{power_all:.4f}"]]
    for label, wanted in (("SI, every relation", set(relations)), ("SI, same leaf", {"same leaf"}),
                          ("SI, across leaves", {"across leaves"}), ("SI, across branches", {"across branches"})):
        members = [cell for cell in cells if kind[cell] == "SI" and related[cell] in wanted]
        body.append([label, str(len(members)), f"{sum(masters[cells[name][0]]['area'] for name in members):.2f}",
                     f"{sum(sum(power[name]) for name in members):.4f}"])
    lines += rst_table(["buffers", "count", "area (um2)", "power (mW)"], body)

    title = "Sessions"
    lines += ["", title, "-" * len(title), ""]
    body = []
    for (mode, group), session in sessions.items():
        seconds = dict(session["TIME"]).get("total", "-")
        body.append([f"{mode}-{group}", session["REMOVED"][0][0], session["JOINED"][0][0] if session["JOINED"] else "-",
                     figure(float(session["BEFORE"][0][0])), figure(float(session["WORST"][0][0])),
                     f"{float(seconds):.0f}"])
    lines += rst_table(["session", "buffers removed", "nets joined", "worst before (ps)", "worst without (ps)",
                        "wall time (s)"], body)
    for mode in modes:
        lines += ["", f"Sign-off's worst hold slack at FF in {mode}: "
                      f"{figure(min(slack for slack, _ in timing[mode].values()))} ps."]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("count", help="hold buffers by round, checked against a limit")
    command.add_argument("defs", nargs="+", help="stage DEFs of one build")
    command.add_argument("--limit", type=int)
    command.set_defaults(run=count)
    command = commands.add_parser("lists", help="hold buffers and endpoints for the timing sessions")
    command.add_argument("defs", nargs="+", help="stage DEFs of one build")
    command.add_argument("--timing", nargs="+", type=pathlib.Path, required=True, help="sign-off's sta.tsv at FF")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--out", type=pathlib.Path, required=True)
    command.set_defaults(run=lists)
    command = commands.add_parser("table", help="reStructuredText table of the hold buffers")
    command.add_argument("defs", nargs="+", help="stage DEFs of one build, the analysed layout last")
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--sinks", required=True, help="the clock check's scan_shift sink table at FF")
    command.add_argument("--power", required=True, help="sign-off's power by instance")
    command.add_argument("--timing", nargs="+", required=True, help="MODE=sign-off's sta.tsv at FF")
    command.add_argument("--sessions", type=pathlib.Path, required=True)
    command.add_argument("-o", "--out", type=pathlib.Path, required=True)
    command.add_argument("--tsv", type=pathlib.Path, help="counts, area and power by round, kind and relation")
    command.set_defaults(run=table)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
