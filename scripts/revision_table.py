#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import sys

from check_cells import is_physical, read_lef, threshold

MODES = ("perf", "low", "scan_shift")
CORNERS = (("SS", "slow"), ("TT", "typ"), ("FF", "fast"))
MODE_CLOCKS = {
    "perf": ("core_clk", "cfg_clk", "fab_clk", "pix_clk"),
    "low": ("core_clk", "cfg_clk", "fab_clk", "pix_clk"),
    "scan_shift": ("scan_clk", "scan_clk_flops"),
}
SCAN_BRANCHES = ("core_mux", "fab_root", "pix_root")
LOCKUP_LATCHES = ("scan_lockup_0", "scan_lockup_1", "scan_lockup_2")
UNDER_PS = 50.0
POWER_GROUPS = ("clock network", "registers", "combinational", "hold buffers", "macros")
ACCOUNT_FIELDS = ("round", "endpoint_kind", "relation", "count", "area_um2", "power_mw")

HOLD_NAME = re.compile(r"^(hold\d+|eco\d+_hold_\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)")
CLOCK_MASTER = re.compile(r"^ICG")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
LATCH_MASTER = re.compile(r"^(DHL|DLL)")
MACRO_MASTER = re.compile(r"^(fakeram|fakeregfile)")
REPEATER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# sign-off report and timer

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as handle:
        report = json.load(handle)
    if "figures" not in report or "verdict" not in report:
        raise Missing(f"{path} has no verdict or figures")
    return report


def report_figure(report, folder, key):
    if key not in report["figures"]:
        raise Missing(f"{folder}/report.json has no figure {key}")
    return float(report["figures"][key])


def read_timing(folder, mode, corner):
    path = need(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
    worst = {"max": None, "min": None}
    setup_by_endpoint = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                kind, check, slack, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
            except (IndexError, ValueError):
                raise Missing(f"{path} line {number} cannot be read: {line.strip()}")
            if kind not in worst:
                raise Missing(f"{path} line {number} has slack kind {kind}")
            if worst[kind] is None or slack < worst[kind]:
                worst[kind] = slack
            if kind == "max" and check == "setup":
                setup_by_endpoint[endpoint] = min(slack, setup_by_endpoint.get(endpoint, slack))
    for kind, label in (("max", "setup"), ("min", "hold")):
        if worst[kind] is None:
            raise Missing(f"{path} has no {label} slack")
    return worst["max"], worst["min"], setup_by_endpoint


def read_ir(folder, rail):
    path = need(os.path.join(folder, "ir", f"{rail}.log"))
    drop = percent = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*Worstcase IR drop\s*:\s*(\S+)\s*V", line)
            if match:
                drop = float(match.group(1)) * 1000.0
            match = re.match(r"\s*Percentage drop\s*:\s*(\S+)\s*%", line)
            if match:
                percent = float(match.group(1))
    if drop is None or percent is None:
        raise Missing(f"{path} has no worst-case drop")
    return drop, percent


# own clock check

def read_clock_log(folder, mode, corner):
    path = need(os.path.join(folder, f"{mode}-{corner}.log"))
    figures = {}
    verdict = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            match = re.match(rf"check_clocks {mode} {corner}: (PASS|FAIL)$", line.strip())
            if match:
                verdict = match.group(1)
    if verdict is None:
        raise Missing(f"{path} has no closing verdict, so the session did not finish")
    return figures, verdict


def read_sink_table(folder, corner):
    path = need(os.path.join(folder, f"scan_shift-{corner}.sinks.tsv"))
    arrivals = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["pin", "branch", "kind", "early_rise_ps", "late_rise_ps"]:
            raise Missing(f"{path} has no sink table header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals[(fields[1], fields[2])].append(float(fields[4]))
            except (IndexError, ValueError):
                raise Missing(f"{path} line {number} cannot be read: {line.strip()}")
    figures = {}
    for branch in SCAN_BRANCHES:
        late = arrivals.get((branch, "flop"), []) + arrivals.get((branch, "macro"), [])
        if not late:
            raise Missing(f"{path} has no flop or macro sink on branch {branch}")
        figures[f"{branch}_latest"] = max(late)
        figures[f"{branch}_spread"] = max(late) - min(late)
    return figures


# hold account

def read_account(path):
    need(path)
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            fields = text.split("\t")
            if tuple(fields) == ACCOUNT_FIELDS:
                continue
            if len(fields) != len(ACCOUNT_FIELDS):
                raise Missing(f"{path} line {number} has {len(fields)} fields, not {len(ACCOUNT_FIELDS)}")
            try:
                rows.append((fields[0], fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise Missing(f"{path} line {number} cannot be read: {text}")
    if not rows:
        raise Missing(f"{path} has no rows")
    return rows


# layout

def read_lef_pins(paths):
    outputs = {}
    inputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    outputs[macro] = set()
                    inputs[macro] = set()
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    direction = words[1].rstrip(";")
                    if direction == "OUTPUT":
                        outputs[macro].add(pin)
                    elif direction == "INPUT":
                        inputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs, inputs


def read_def(path):
    need(path)
    components = {}
    nets = []
    section = None
    statement = []
    units = None
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    components[unescape(words[1])] = words[2]
                continue
            statement.extend(words)
            if words[-1] == ";":
                nets.append(parse_net(statement, units))
                statement = []
    if units is None or not nets or not components or not ended:
        raise Missing(f"{path} is incomplete (units, components, nets or END DESIGN missing)")
    return components, nets


def parse_net(words, units):
    name = unescape(words[1])
    connections = []
    use = "SIGNAL"
    length = 0.0
    index = 2
    routing = False
    last = None
    skip_group = False
    while index < len(words):
        word = words[index]
        if not routing:
            if word == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
                continue
            if word == "+" and index + 1 < len(words):
                keyword = words[index + 1]
                if keyword == "USE":
                    use = words[index + 2]
                elif keyword in ("ROUTED", "FIXED", "COVER", "NOROUTING"):
                    routing = True
                    last = None
                index += 2
                continue
            index += 1
            continue
        if word == "NEW":
            last = None
            index += 2
            continue
        if word == "+":
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if keyword == "USE":
                use = words[index + 2]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOROUTING"):
                last = None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            skip_group = True
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            if skip_group:
                skip_group = False
            else:
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            index = close + 1
            continue
        index += 1
    return {"name": name, "connections": connections, "use": use, "length": length / units}


def scan_wire(components, nets, outputs, inputs):
    net_of_pin = {}
    driver_of = {}
    for net in nets:
        for instance, pin in net["connections"]:
            net_of_pin[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = components.get(instance)
            if master is None:
                raise Missing(f"net {net['name']} names instance {instance}, which is in no COMPONENTS entry")
            if pin in outputs.get(master, ()):
                driver_of[net["name"]] = (instance, master, pin)

    # chain link sinks
    start = []
    for net in nets:
        for instance, pin in net["connections"]:
            if instance == "PIN":
                continue
            master = components[instance]
            if (pin == "SI" and SEQUENTIAL_MASTER.match(master)) or (pin == "D" and LATCH_MASTER.match(master)):
                start.append(net)
                break
    if not start:
        raise Missing("no net on an SI pin of a scan flop or the D pin of a lockup latch")

    # upstream through buffers and inverters
    counted = {}
    heads = collections.Counter()
    for net in start:
        while net["name"] not in counted:
            counted[net["name"]] = net["length"]
            driver = driver_of.get(net["name"])
            if driver is None:
                heads["port" if any(instance == "PIN" for instance, _ in net["connections"]) else "undriven"] += 1
                break
            instance, master, pin = driver
            if SEQUENTIAL_MASTER.match(master):
                heads["register output"] += 1
                break
            if not REPEATER_MASTER.match(master) or len(inputs.get(master, ())) != 1:
                heads[f"other cell ({master})"] += 1
                break
            upstream = net_of_pin.get((instance, next(iter(inputs[master]))))
            if upstream is None:
                heads["unconnected repeater"] += 1
                break
            net = upstream
    return sum(counted.values()), len(counted), heads


def layout_figures(path, lef_paths):
    components, nets = read_def(path)
    outputs, inputs = read_lef_pins(lef_paths)
    masters = read_lef(lef_paths)
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        raise Missing(f"{path}: master {unknown[0]} is in no LEF file ({len(unknown)} such masters)")

    # threshold mix as the cell check counts it
    mix = collections.Counter()
    for master in components.values():
        if masters[master]["class"].startswith("BLOCK") or is_physical(masters, master):
            continue
        label = threshold(master)
        if label is None:
            raise Missing(f"{path}: standard cell {master} has no threshold suffix")
        mix[label] += 1

    # clock network: instances driving a clock net
    clock_drivers = set()
    for net in nets:
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["connections"]:
            if instance != "PIN" and pin in outputs.get(components[instance], ()):
                clock_drivers.add(instance)
    if not clock_drivers:
        raise Missing(f"{path} has no net marked USE CLOCK")

    scan_length, scan_nets, heads = scan_wire(components, nets, outputs, inputs)
    return {
        "components": components,
        "clock_drivers": clock_drivers,
        "wire_um": sum(net["length"] for net in nets),
        "scan_wire_um": scan_length,
        "scan_nets": scan_nets,
        "scan_heads": heads,
        "slvt_pct": 100.0 * mix["SLVT"] / sum(mix.values()),
        "hold_cells": sum(1 for name in components if HOLD_NAME.match(name)),
    }


def power_group(instance, cell, clock_drivers):
    if HOLD_NAME.match(instance):
        return "hold buffers"
    if MACRO_MASTER.match(cell):
        return "macros"
    if CLOCK_MASTER.match(cell) or CLOCK_NAME.match(instance) or instance in clock_drivers:
        return "clock network"
    if SEQUENTIAL_MASTER.match(cell):
        return "registers"
    return "combinational"


def read_power(folder, layout):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    groups = dict.fromkeys(POWER_GROUPS, 0.0)
    seen = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise Missing(f"{path} has no instance power header")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[column])
            except (IndexError, ValueError):
                raise Missing(f"{path} line {number} cannot be read: {line.strip()}")
            groups[power_group(fields[0], fields[1], layout["clock_drivers"])] += watts * 1000.0
            seen += 1
    if seen != len(layout["components"]):
        raise Missing(f"{path} lists {seen} instances and the DEF {len(layout['components'])}, so they are not one layout")
    return groups


# one side of the table

def gather(signoff, clocks, layout_path, account, lef_paths):
    figures = {}
    notes = {}
    problems = []

    def attempt(step):
        try:
            step()
        except Missing as error:
            problems.append(str(error))

    state = {}

    def report_step():
        state["report"] = read_report(signoff)
        report = state["report"]
        notes["verdict"] = report["verdict"]
        keys = ("placed_cells", "cell_area_um2", "utilisation_pct", "power_mw", "ir_drop_pct", "ir_drop_mv",
                "wire_length_um")
        absent = [key for key in keys if key not in report["figures"]]
        if absent:
            raise Missing(f"{signoff}/report.json has no figure " + ", ".join(absent))
        for key in keys:
            figures[key] = report_figure(report, signoff, key)
    attempt(report_step)

    for mode in MODES:
        for corner, _ in CORNERS:
            def timing_step(mode=mode, corner=corner):
                setup, hold, endpoints = read_timing(signoff, mode, corner)
                if "report" in state:
                    for label, value in (("setup", setup), ("hold", hold)):
                        key = f"{label}_slack_{mode}_{corner}_ns"
                        recorded = state["report"]["figures"].get(key)
                        if recorded is not None and abs(float(recorded) - value) > 0.0005:
                            raise Missing(f"{signoff}: {key} is {recorded} in report.json and {value} in sta.tsv")
                figures[f"setup_{mode}_{corner}"] = setup * 1000.0
                figures[f"hold_{mode}_{corner}"] = hold * 1000.0
                if mode == "perf" and corner == "SS":
                    figures["under"] = sum(1 for slack in endpoints.values() if slack * 1000.0 < UNDER_PS)
            attempt(timing_step)

    verdicts = []
    for mode in MODES:
        for corner, name in CORNERS:
            def clock_step(mode=mode, corner=corner, name=name):
                found, verdict = read_clock_log(clocks, mode, name)
                verdicts.append(f"{mode} {corner} {verdict}")
                keys = [(clock, kind) for clock in MODE_CLOCKS[mode] for kind in ("skew", "insertion")]
                if mode == "scan_shift":
                    keys += [(latch, "arrival") for latch in LOCKUP_LATCHES]
                for clock, kind in keys:
                    key = f"clock_{kind}_{clock}_ps_{mode}_{name}"
                    if key not in found:
                        raise Missing(f"{clocks}/{mode}-{name}.log has no figure {key}")
                    figures[f"{kind}_{clock}_{mode}_{corner}"] = found[key]
                if mode == "scan_shift":
                    for key, value in read_sink_table(clocks, name).items():
                        figures[f"branch_{key}_{corner}"] = value
            attempt(clock_step)
    notes["clocks"] = verdicts

    def account_step():
        rows = read_account(account)
        for round_name, kind, relation, count, area, power in rows:
            for group, name in (("round", round_name), ("kind", kind), ("all", "")):
                for measure, value in (("count", count), ("area", area), ("power", power)):
                    key = ("account", group, name, measure)
                    figures[key] = figures.get(key, 0.0) + value
    attempt(account_step)

    def layout_step():
        layout = layout_figures(layout_path, lef_paths)
        for key in ("wire_um", "scan_wire_um", "scan_nets", "slvt_pct", "hold_cells"):
            figures[key] = layout[key]
        notes["scan_heads"] = ", ".join(f"{count} {kind}" for kind, count in sorted(layout["scan_heads"].items()))
        state["layout"] = layout
    attempt(layout_step)

    def power_step():
        if "layout" not in state or "report" not in state:
            raise Missing(f"{signoff}: power groups need the DEF's clock nets and report.json, which could not be read")
        groups = read_power(signoff, state["layout"])

        # The macros' own rows leave out the assumed SRAM power that sign-off
        # adds to its macro figure, so that figure stands for the group.
        groups["macros"] = report_figure(state["report"], signoff, "macro_power_mw")
        for group, value in groups.items():
            figures[f"power_{group}"] = value
        total = sum(groups.values())
        if "power_mw" in figures and abs(total - figures["power_mw"]) > 0.01:
            raise Missing(f"{signoff}: instance power adds up to {total:.4f} mW against {figures['power_mw']:.4f} mW")
    attempt(power_step)

    for rail in ("VDD", "VSS"):
        def rail_step(rail=rail):
            drop, percent = read_ir(signoff, rail)
            figures[f"ir_{rail}_mv"] = drop
            figures[f"ir_{rail}_pct"] = percent
        attempt(rail_step)

    return figures, notes, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--titles", nargs=2, default=["release 1.3", "revision 2.0"])
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="sign-off folders")
    parser.add_argument("--clocks", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="clock check folders")
    parser.add_argument("--def", dest="layouts", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="final DEFs")
    parser.add_argument("--hold-account", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="hold-account TSVs")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob, repeatable")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lef_paths = sorted({path for pattern in args.lef for path in glob.glob(os.path.expandvars(pattern))})
    if not lef_paths:
        sys.exit("revision_table: no LEF file given or found")

    sides = []
    failed = False
    for index, title in enumerate(args.titles):
        figures, notes, problems = gather(args.signoff[index], args.clocks[index], args.layouts[index],
                                          args.hold_account[index], lef_paths)
        for problem in problems:
            print(f"revision_table: {title}: {problem}", file=sys.stderr)
        failed = failed or bool(problems)
        sides.append((figures, notes))
    if failed:
        if os.path.exists(args.output):
            os.remove(args.output)
        sys.exit(f"revision_table: figures missing, {args.output} not written")

    rows = []

    def row(label, key, digits=1, default=None):
        values = [side[0].get(key, default) for side in sides]
        if None in values:
            sys.exit(f"revision_table: no figure {key} for {args.titles[values.index(None)]}")
        cells = [f"{value:.{digits}f}" for value in values]
        delta = round(values[1] - values[0], digits)
        rows.append((label, *cells, "0" if delta == 0 else f"{delta:+.{digits}f}"))

    # sign-off timing
    for mode in MODES:
        for corner, _ in CORNERS:
            row(f"worst setup slack {mode} {corner} (ps)", f"setup_{mode}_{corner}")
            row(f"worst hold slack {mode} {corner} (ps)", f"hold_{mode}_{corner}")
    row(f"setup endpoints under {UNDER_PS:.0f} ps, perf SS", "under", 0)

    # own clock check
    for mode in MODES:
        for corner, _ in CORNERS:
            for clock in MODE_CLOCKS[mode]:
                label = "scan_clk flops and macros" if clock == "scan_clk_flops" else clock
                row(f"{label} skew {mode} {corner} (ps)", f"skew_{clock}_{mode}_{corner}")
                row(f"{label} insertion {mode} {corner} (ps)", f"insertion_{clock}_{mode}_{corner}")
            if mode == "scan_shift":
                for latch in LOCKUP_LATCHES:
                    row(f"{latch} arrival {mode} {corner} (ps)", f"arrival_{latch}_{mode}_{corner}")
                for branch in SCAN_BRANCHES:
                    row(f"scan_clk {branch} branch latest {corner} (ps)", f"branch_{branch}_latest_{corner}")
                    row(f"scan_clk {branch} branch spread {corner} (ps)", f"branch_{branch}_spread_{corner}")

    # hold buffers by the account
    for group, heading in (("round", "round"), ("kind", "endpoint kind")):
        names = []
        for figures, _ in sides:
            names += [key[2] for key in figures
                      if isinstance(key, tuple) and key[1] == group and key[3] == "count" and key[2] not in names]
        for name in names:
            row(f"hold buffers, {heading} {name}", ("account", group, name, "count"), 0, 0.0)
    row("hold buffers, all", ("account", "all", "", "count"), 0)
    row("hold buffer area (um2)", ("account", "all", "", "area"), 2)
    row("hold buffer power (mW)", ("account", "all", "", "power"), 4)
    row("hold buffers in the DEF by name", "hold_cells", 0)

    # cells, power, drop and wire
    row("placed cells", "placed_cells", 0)
    row("cell area (um2)", "cell_area_um2", 2)
    row("utilization (%)", "utilisation_pct", 3)
    row("SLVT share of standard cells (%)", "slvt_pct", 2)
    row("power (mW)", "power_mw", 4)
    for group in POWER_GROUPS:
        row(f"power, {group} (mW)", f"power_{group}", 4)
    row("IR drop, worst rail (%)", "ir_drop_pct", 3)
    row("IR drop, worst rail (mV)", "ir_drop_mv", 2)
    for rail in ("VDD", "VSS"):
        row(f"IR drop, {rail} (mV)", f"ir_{rail}_mv", 1)
        row(f"IR drop, {rail} (%)", f"ir_{rail}_pct", 2)
    row("scan wire length (um)", "scan_wire_um", 1)
    row("scan link nets", "scan_nets", 0)
    row("total wire length, DEF (um)", "wire_um", 1)
    row("wire length, sign-off (um)", "wire_length_um", 1)

    header = ("figure", *args.titles, "change")
    widths = [max(len(cells[column]) for cells in rows + [header]) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        ".. generated by scripts/revision_table.py (make revision-table); do not edit",
        "",
        "Slacks are the worst of each sign-off timer list (sta.tsv), every setup check and every hold check. "
        f"The endpoint count takes each register's worst setup slack at perf SS under {UNDER_PS:.0f} ps. "
        "Skew and insertion come from the clock check's sessions, and the branch rows from its scan_shift "
        "sink tables (rising edge, flops and macro pins). "
        "Hold buffers come from each side's hold account; a round or kind that an account does not list counts 0.",
        "",
        "Power groups classify sign-off's power by instance: hold buffers by name (hold<n>, eco<n>_hold_<n>), "
        "macros by cell (fakeram, fakeregfile, taken as sign-off's macro figure with the assumed SRAM power), then the clock network (every ICG cell, every clkbuf and clkload "
        "instance, and every cell that drives a net the DEF marks USE CLOCK), then registers (flops and latches), "
        "and the rest combinational (fill, tap and decap cells included).",
        "",
        "Scan wire length is the routed length of every net on the SI pin of a scan flop or the D pin of a lockup "
        "latch, and of the nets upstream of it through buffers and inverters back to a register output or a port. "
        "Each such net counts once and whole, with any functional branch it has. "
        "Wire lengths add the routed segments of the DEF's NETS section, vias and patches aside.",
        "",
    ]
    for title, (figures, notes), signoff, clocks, layout, account in zip(
            args.titles, sides, args.signoff, args.clocks, args.layouts, args.hold_account):
        lines.append(f"{title}: sign-off {signoff} ({notes['verdict']}), clock check {clocks}, layout {layout}, "
                     f"hold account {account}. Chain links start at: {notes['scan_heads']}.")
        lines.append("")
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in rows]
    lines += [rule, ""]
    for title, (figures, notes) in zip(args.titles, sides):
        lines.append(f"{title}: clock check sessions " + ", ".join(notes["clocks"]) + ".")
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"revision_table: {len(rows)} rows to {args.output}")


if __name__ == "__main__":
    main()
