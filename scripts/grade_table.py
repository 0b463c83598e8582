#!/usr/bin/env python3
import argparse
import collections
import contextlib
import filecmp
import glob
import io
import itertools
import os
import re
import sys

from check_cells import CheckError, cell_mix, read_def, read_lef
from mux_phase import check as mux_phase_check
from revision_table import MODE_CLOCKS, Missing, need, read_clock_log, read_report, unescape

MODES = ("perf", "low", "scan_shift")
CORNERS = ("SS", "TT", "FF")
CLOCK_CORNERS = (("SS", "slow"), ("FF", "fast"))
MUX_MODES = ("perf", "low")
MUX_CORNERS = ("SS", "FF")
UNDER_PS = 25.0
SLACK_CHECKS = {"max": ("setup", "output setup", "latch setup"), "min": ("hold", "output hold", "latch hold")}
SLACK_TOLERANCE_NS = 0.0005
COLUMN_SOURCES = ("signoff", "clocks", "mux", "def", "edits")
POWER_FIGURES = (("power_mw", "power, total"), ("internal_power_mw", "power, internal"),
                 ("switching_power_mw", "power, switching"), ("leakage_power_mw", "power, leakage"),
                 ("clock_power_mw", "power, clock network"), ("sequential_power_mw", "power, sequential"),
                 ("combinational_power_mw", "power, combinational"), ("macro_power_mw", "power, macros"))
# the sign-off check that measures each figure, for runs that left checks out
FIGURE_CHECKS = {"placed_cells": "placement", "cell_area_um2": "placement", "ir_drop_pct": "ir", "ir_drop_mv": "ir"}
FIGURE_CHECKS.update({key: "power" for key, _ in POWER_FIGURES})

EDIT_LINES = (
    ("hold", re.compile(r"^hold at FF in (\w+) (before the swaps|with every swap): worst hold (\S+) ps at (\S+)$")),
    ("plan", re.compile(r"^plan: (\d+) swaps, (\d+) hold buffers$")),
    ("unit", re.compile(r"^swaps in (\S*): (\d+)$")),
    ("class", re.compile(r"^swaps (R|L|SL) to (R|L|SL): (\d+)$")),
    ("path", re.compile(r"^path to (\S+): (.+)$")),
    ("gate", re.compile(r"^\S+ \(\S+ at \(.*\) um\) replaced by .+$")),
    ("buffer", re.compile(r"^\S+: \S+ grade_hold_\d+ \(.+\)$")),
    ("added", re.compile(r"^cells added: \d+( \(.*\))?$")),
    ("removed", re.compile(r"^cells removed: \d+( \(.*\))?$")),
    ("fillers", re.compile(r"^fillers taken: \d+$")),
    ("nets", re.compile(r"^nets rerouted: \d+( \(.*\))?$")),
)
SWAP = re.compile(r"^(\S+) (\S+_(R|L|SL)) to (\S+_(R|L|SL))$")
CLASS_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class NotRun:
    def __init__(self, reason):
        self.reason = reason


def def_lines(path):
    # Sign-off writes the layout again on export, which reorders the GROUPS
    # section alone, so that section is left out of the comparison.
    with open(path, "rb") as handle:
        grouped = False
        for number, line in enumerate(handle, 1):
            if line.startswith(b"GROUPS "):
                grouped = True
            elif line.startswith(b"END GROUPS"):
                grouped = False
            elif not grouped:
                yield number, line


def first_difference(first, second):
    for (number, line), (_, other) in itertools.zip_longest(def_lines(first), def_lines(second), fillvalue=(None, None)):
        if line != other:
            return number or "end"
    return None


def endpoint_unit(endpoint):
    match = re.match(r"^(u_[a-z0-9_]+?)\.", endpoint)
    if match:
        return match.group(1)
    return "top-level cells" if "/" in endpoint else "ports"


# sign-off's timer list of one mode and corner

def read_slacks(path):
    need(path)
    worst = {"max": None, "min": None}
    setup = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            try:
                if len(fields) != 7 or fields[2] not in SLACK_CHECKS[fields[1]] or fields[3] not in ("0", "1"):
                    raise ValueError
                slack = float(fields[4])
            except (KeyError, ValueError):
                raise Missing(f"{path} line {number} cannot be read: {line.strip()}")
            kind = fields[1]
            if worst[kind] is None or slack < worst[kind]:
                worst[kind] = slack
            if kind == "max":
                setup[fields[5]] = min(slack, setup.get(fields[5], slack))
    for kind, label in (("max", "setup"), ("min", "hold")):
        if worst[kind] is None:
            raise Missing(f"{path} has no {label} slack")
    return worst, setup


# the mux phase check, run again on a folder of its sessions

def read_mux_phases(folder, timing, limit):
    if not os.path.isdir(folder):
        raise Missing(f"{folder} is missing")
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        mux_phase_check(folder, limit, timing, None)
    figures = {}
    verdict = None
    for line in output.getvalue().splitlines():
        match = re.match(r"^FIGURE (mux_phase_\w+_ps) (\S+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("MISS mux_phase_session_"):
            raise Missing(f"{folder}: {line[5:]}")
        match = re.match(r"^check_mux_phase: (PASS|FAIL)$", line)
        if match:
            verdict = match.group(1)
    if verdict is None:
        raise Missing(f"{folder}: the mux phase check gave no verdict")
    return figures, verdict


# the ECO stage's report

def read_edits(path, components):
    need(path)
    plan = None
    units = {}
    classes = {}
    swapped = {}
    buffers = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            for kind, pattern in EDIT_LINES:
                match = pattern.match(text)
                if match:
                    break
            else:
                raise Missing(f"{path} line {number} cannot be read: {text}")
            if kind == "plan":
                plan = (int(match.group(1)), int(match.group(2)))
            elif kind == "unit":
                units[match.group(1) or "no unit"] = int(match.group(2))
            elif kind == "class":
                classes[(match.group(1), match.group(2))] = int(match.group(3))
            elif kind == "buffer":
                buffers += 1
            elif kind == "path":
                for entry in match.group(2).split(", "):
                    swap = SWAP.match(entry)
                    if not swap:
                        raise Missing(f"{path} line {number}: swap '{entry}' cannot be read")
                    swapped[swap.group(1)] = (swap.group(3), swap.group(5), swap.group(4))
    if plan is None:
        raise Missing(f"{path} has no plan line")
    counts = collections.Counter((old, new) for old, new, _ in swapped.values())
    for label, total in (("classes", sum(classes.values())), ("units", sum(units.values())), ("paths", len(swapped))):
        if total != plan[0]:
            raise Missing(f"{path}: swaps by {label} add up to {total}, the plan has {plan[0]}")
    if counts != collections.Counter(classes):
        raise Missing(f"{path}: swaps by class differ from the cells on the paths")
    if buffers != plan[1]:
        raise Missing(f"{path}: {buffers} hold buffers listed, the plan has {plan[1]}")

    # every swapped cell must carry its new master in the column's DEF
    for name, (_, _, master) in swapped.items():
        if components.get(name) != master:
            raise Missing(f"{path}: {name} is {components.get(name)} in the DEF, not {master}, so the report is not of this layout")
    return classes, units, plan


# one column

def gather(sources, lef_paths, limit):
    figures = {}
    notes = []
    problems = []
    state = {}

    def attempt(step):
        try:
            step()
        except (Missing, CheckError) as error:
            problems.append(str(error))

    def not_run(keys, reason):
        for key in keys:
            figures[key] = NotRun(reason)

    def layout_step():
        path = need(sources["def"])
        layout = read_def(path)
        counts, _, _ = cell_mix(layout, read_lef(lef_paths))
        standard = sum(counts.values())
        if not standard:
            raise Missing(f"{path} has no standard cell")
        for label, count in counts.items():
            figures[f"cells_{label}"] = count
        figures["cells_standard"] = standard
        figures["slvt_pct"] = 100.0 * counts["SLVT"] / standard
        state["components"] = {unescape(name): master for name, master in layout["components"]}
    attempt(layout_step)

    def report_step():
        signoff = sources["signoff"]
        report = read_report(signoff)
        state["report"] = report
        line = first_difference(need(os.path.join(signoff, "layout", "final.def")), need(sources["def"]))
        if line:
            raise Missing(f"{signoff}/layout/final.def differs from {sources['def']} at line {line}, "
                          "so the run timed another layout")
        left_out = set(report.get("not_run", []))
        absent = {}
        for key in ["period_core_a_clk_ns", "placed_cells", "cell_area_um2", "ir_drop_pct", "ir_drop_mv"] + \
                [key for key, _ in POWER_FIGURES]:
            if key in report["figures"]:
                figures[key] = float(report["figures"][key]) * (1000.0 if key.endswith("_ns") else 1.0)
            elif FIGURE_CHECKS.get(key) in left_out:
                absent[key] = FIGURE_CHECKS[key]
            else:
                raise Missing(f"{signoff}/report.json has no figure {key}")
        if absent:
            checks = [{"ir": "IR drop"}.get(check, check) for check in dict.fromkeys(absent.values())]
            not_run(absent, "the sign-off run left out its " + ", ".join(checks[:-1]) + (" and " if len(checks) > 1 else "")
                    + checks[-1] + " checks (not_run in report.json)")
        notes.append(f"sign-off {signoff} ({report['verdict']})")
    attempt(report_step)

    for mode in MODES:
        for corner in CORNERS:
            def timing_step(mode=mode, corner=corner):
                path = os.path.join(sources["signoff"], "timing", mode, corner, "sta.tsv")
                worst, setup = read_slacks(path)
                if "report" in state:
                    for label, kind in (("setup", "max"), ("hold", "min")):
                        key = f"{label}_slack_{mode}_{corner}_ns"
                        if key not in state["report"]["figures"]:
                            raise Missing(f"{sources['signoff']}/report.json has no figure {key}")
                        value = float(state["report"]["figures"][key])
                        if abs(value - worst[kind]) > SLACK_TOLERANCE_NS:
                            raise Missing(f"{sources['signoff']}: {key} is {value} in report.json and {worst[kind]} in {path}")
                        figures[key] = value * 1000.0
                if corner == "SS":
                    under = [endpoint for endpoint, slack in setup.items() if slack * 1000.0 < UNDER_PS]
                    figures[f"under_{mode}"] = len(under)
                    if under:
                        units = collections.Counter(endpoint_unit(endpoint) for endpoint in under)
                        state.setdefault("under", []).append(
                            f"{mode} {len(under)} (" + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) + ")")
            attempt(timing_step)

    mux_keys = [f"mux_phase_{level}_{timing}_{mode}_{corner}_ps" for mode in MUX_MODES for corner in MUX_CORNERS
                for level in ("high", "low") for timing in ("late", "early")]

    def mux_step():
        found, verdict = read_mux_phases(sources["mux"], os.path.join(sources["signoff"], "timing"), limit)
        absent = [key for key in mux_keys if key not in found]
        if absent:
            raise Missing(f"{sources['mux']}: the mux phase check gave no figure {absent[0]}")
        figures.update({key: found[key] for key in mux_keys})
        figures["mux_phase_shortest"] = min(found[key] for key in mux_keys)
        notes.append(f"mux phase check {sources['mux']} ({verdict} against {limit:g} ps)")
    if "mux" in sources:
        attempt(mux_step)
    else:
        not_run(mux_keys + ["mux_phase_shortest"], "no mux phase check was run on this layout at this period")

    clock_keys = {}
    for mode in MODES:
        for corner, name in CLOCK_CORNERS:
            for clock in MODE_CLOCKS[mode]:
                for kind in ("skew", "insertion"):
                    clock_keys[f"clock_{kind}_{clock}_ps_{mode}_{name}"] = (mode, name)

    def clock_step():
        folder = sources["clocks"]
        copy = need(os.path.join(folder, "final.def"))
        if not filecmp.cmp(copy, need(sources["def"]), shallow=False):
            raise Missing(f"{copy} differs from {sources['def']}, so the clock check is of another layout")
        verdicts = collections.Counter()
        for mode in MODES:
            for _, name in CLOCK_CORNERS:
                found, verdict = read_clock_log(folder, mode, name)
                verdicts[verdict] += 1
                for key, (key_mode, key_name) in clock_keys.items():
                    if (key_mode, key_name) != (mode, name):
                        continue
                    if key not in found:
                        raise Missing(f"{folder}/{mode}-{name}.log has no figure {key}")
                    figures[key] = found[key]
        notes.append(f"clock check {folder} (" + ", ".join(f"{count} sessions {verdict}" for verdict, count in
                                                         sorted(verdicts.items())) + ")")
    if "clocks" in sources:
        attempt(clock_step)
    else:
        not_run(clock_keys, "no clock check was run on this layout at this period")

    def edits_step():
        if "components" not in state:
            raise Missing(f"{sources['edits']} cannot be checked against {sources['def']}, which could not be read")
        classes, units, plan = read_edits(sources["edits"], state["components"])
        for (old, new), count in classes.items():
            figures[f"swaps_class_{old}_{new}"] = count
        for unit, count in units.items():
            figures[f"swaps_unit_{unit}"] = count
        figures["swaps_all"] = plan[0]
        figures["hold_buffers"] = plan[1]
        notes.append(f"ECO report {sources['edits']}")
    if "edits" in sources:
        attempt(edits_step)
    else:
        state["no_edits"] = "no ECO stage was run on this layout, so it has no swaps or added hold buffers"

    notes.append(f"layout {sources['def']}")
    if state.get("under"):
        notes.append("setup endpoints under 25 ps at SS by unit: " + "; ".join(state["under"]))
    return figures, notes, problems, state.get("no_edits")


def parse_column(words):
    sources = {}
    for word in words:
        key, _, value = word.partition("=")
        if key not in COLUMN_SOURCES or not value:
            sys.exit(f"grade_table: column source '{word}' is not one of {', '.join(COLUMN_SOURCES)}=PATH")
        sources[key] = value
    for key in ("signoff", "def"):
        if key not in sources:
            sys.exit(f"grade_table: a column needs {key}=PATH")
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--titles", nargs="+", required=True)
    parser.add_argument("--column", nargs="+", action="append", required=True, metavar="SOURCE=PATH",
                        help="signoff, def, and optionally clocks, mux and edits")
    parser.add_argument("--mux-limit", type=float, required=True, help="shortest phase allowed at the mux output, ps")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob, repeatable")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if len(args.titles) != len(args.column):
        sys.exit(f"grade_table: {len(args.titles)} titles for {len(args.column)} columns")
    lef_paths = sorted({path for pattern in args.lef for path in glob.glob(os.path.expandvars(pattern))})
    if not lef_paths:
        sys.exit("grade_table: no LEF file given or found")

    columns = []
    failed = False
    for title, words in zip(args.titles, args.column):
        figures, notes, problems, no_edits = gather(parse_column(words), lef_paths, args.mux_limit)
        for problem in problems:
            print(f"grade_table: {title}: {problem}", file=sys.stderr)
        failed = failed or bool(problems)
        columns.append((title, figures, notes, no_edits))
    if failed:
        if os.path.exists(args.output):
            os.remove(args.output)
        sys.exit(f"grade_table: inputs missing or unread, {args.output} not written")

    # each reason for a missing figure gets a letter
    reasons = {}

    def cell(title, figures, no_edits, key, digits):
        value = figures.get(key)
        if value is None and key.startswith(("swaps_", "hold_buffers")) and no_edits:
            value = NotRun(no_edits)
        if value is None:
            if key.startswith("swaps_"):
                return "0"
            sys.exit(f"grade_table: no figure {key} for {title}")
        if isinstance(value, NotRun):
            if value.reason not in reasons:
                reasons[value.reason] = []
            if title not in reasons[value.reason]:
                reasons[value.reason].append(title)
            return f"not run ({chr(ord('a') + list(reasons).index(value.reason))})"
        return f"{value:.{digits}f}"

    rows = []

    def row(label, key, digits=1):
        rows.append((label, *(cell(title, figures, no_edits, key, digits) for title, figures, _, no_edits in columns)))

    row("core_a period (ps)", "period_core_a_clk_ns")
    for mode in MODES:
        for corner in CORNERS:
            row(f"worst setup slack {mode} {corner} (ps)", f"setup_slack_{mode}_{corner}_ns")
            row(f"worst hold slack {mode} {corner} (ps)", f"hold_slack_{mode}_{corner}_ns")
    for mode in MODES:
        row(f"setup endpoints under {UNDER_PS:.0f} ps, {mode} SS", f"under_{mode}", 0)

    for mode in MUX_MODES:
        for corner in MUX_CORNERS:
            for level in ("high", "low"):
                for timing in ("late", "early"):
                    row(f"mux output {level} phase {mode} {corner}, {timing} (ps)",
                        f"mux_phase_{level}_{timing}_{mode}_{corner}_ps")
    row("mux output shortest phase (ps)", "mux_phase_shortest")

    swap_keys = sorted({key for _, figures, _, _ in columns for key in figures if key.startswith("swaps_class_")})
    for key in swap_keys:
        old, new = key.split("_")[2:]
        row(f"swaps {CLASS_NAMES[old]} to {CLASS_NAMES[new]}", key, 0)
    unit_keys = sorted({key for _, figures, _, _ in columns for key in figures if key.startswith("swaps_unit_")})
    for key in unit_keys:
        row(f"swaps in {key[len('swaps_unit_'):]}", key, 0)
    row("swaps, all", "swaps_all", 0)
    row("hold buffers added", "hold_buffers", 0)

    for label in ("RVT", "LVT", "SLVT"):
        row(f"{label} cells", f"cells_{label}", 0)
    row("standard cells", "cells_standard", 0)
    row("SLVT share of standard cells (%)", "slvt_pct", 2)
    row("placed cells", "placed_cells", 0)
    row("cell area (um2)", "cell_area_um2", 2)
    for key, label in POWER_FIGURES:
        row(f"{label} (mW)", key, 3)
    row("IR drop, worst rail (%)", "ir_drop_pct", 2)
    row("IR drop, worst rail (mV)", "ir_drop_mv", 2)

    for mode in MODES:
        for corner, name in CLOCK_CORNERS:
            for clock in MODE_CLOCKS[mode]:
                label = "scan_clk flops and macros" if clock == "scan_clk_flops" else clock
                row(f"{label} skew {mode} {corner} (ps)", f"clock_skew_{clock}_ps_{mode}_{name}")
                row(f"{label} insertion {mode} {corner} (ps)", f"clock_insertion_{clock}_ps_{mode}_{name}")

    header = ("figure", *args.titles)
    widths = [max(len(cells[column]) for cells in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [
        ".. generated by scripts/grade_table.py (make grade-table); do not edit",
        "",
        "Slacks are sign-off's worst setup and hold figures of each mode and corner, which agree with its timer lists "
        f"(sta.tsv). The endpoint count takes each endpoint's worst setup slack at SS under {UNDER_PS:.0f} ps, ports "
        "and latches included. Mux output phases are the mux phase check's figures, run again on each column's "
        "sessions against that column's sign-off timing. Cells are counted in each column's DEF by threshold class, "
        "taps, fill and macros aside. Power is sign-off's, on the workload's activity with core_a at the column's "
        "period: the locked testbench at 1,125 MHz for release 2.0, the testbench derived for 1,200 MHz for the "
        "grade (release 2.0's layout with that workload reads 91.366 mW, run B1200P in the run record). Skew and "
        "insertion come from the clock check's sessions. Swaps and hold buffers "
        "come from the ECO stage's report, each swap checked against the DEF.",
        "",
    ]
    for title, _, notes, _ in columns:
        lines.append(f"{title}: " + ", ".join(notes) + ".")
        lines.append("")
    lines += [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in rows]
    lines += [rule, ""]
    for index, (reason, titles) in enumerate(reasons.items()):
        lines.append(f"({chr(ord('a') + index)}) " + " and ".join(titles) + f": {reason}.")
        lines.append("")
    with open(args.output + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(args.output + ".tmp", args.output)
    print(f"grade_table: {len(rows)} rows to {args.output}")


if __name__ == "__main__":
    main()
