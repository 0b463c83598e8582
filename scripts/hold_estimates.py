#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

MODES = ("perf", "low", "scan_shift")
NEAR = 30.0
MATCH_TOLERANCE = 0.05

# session name, what the round times with, its constraints, corners loaded
ESTIMATORS = (
    ("placement", "placement estimate", "flow", "slow fast"),
    ("global_route", "global-routing estimate", "flow", "slow fast"),
    ("extracted-shift", "layout tool's extraction", "scan_shift", "fast"),
    ("extracted", "layout tool's extraction", "flow", "slow fast"),
    ("openroad_rc", "OpenROAD extraction, cut resistances", "flow", "slow fast"),
    ("openroad_rc-fast", "OpenROAD extraction, cut resistances", "flow", "fast"),
    ("openroad_rc-shift", "OpenROAD extraction, cut resistances", "scan_shift", "fast"),
)


def fail(text):
    print(f"hold_estimates: {text}", file=sys.stderr)
    sys.exit(1)


def read_session(path):
    """Worst hold slack (ps) of each endpoint, with the path that sets it."""
    if not path.is_file():
        fail(f"{path} is missing")
    ends = {}
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "#":
            if fields[1] == "worst":
                worst = float(fields[2])
            continue
        if len(fields) != 5:
            fail(f"{path}:{number}: line not read")
        name, slack = fields[0].replace("\\", ""), float(fields[1])
        if name not in ends or slack < ends[name][0]:
            ends[name] = (slack, fields[2], fields[3], fields[4])
    if not ends or worst is None:
        fail(f"{path} holds no endpoint or no worst slack")
    return ends


def read_signoff_facts(path):
    """Sign-off's own hold slacks (ps) by endpoint, and its worst."""
    if not path.is_file():
        fail(f"{path} is missing")
    ends = {}
    worst = None
    for line in path.open():
        fields = line.rstrip("\n").split("\t")
        if fields[:2] == ["slack", "min"]:
            name, slack = fields[5].replace("\\", ""), float(fields[4]) * 1000.0
            ends[name] = min(slack, ends.get(name, math.inf))
        elif fields[:2] == ["worst", "min"]:
            worst = float(fields[2]) * 1000.0
    if not ends or worst is None:
        fail(f"{path} holds no hold slack")
    return ends, worst


def quantile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def confirm(sessions, timing):
    """The reference sessions against sign-off's reported figures."""
    rows = []
    for mode in MODES:
        ours = read_session(sessions / f"signoff-{mode}.tsv")
        theirs, reported = read_signoff_facts(timing / mode / "FF" / "sta.tsv")
        worst_name = min(ours, key=lambda name: ours[name][0])
        worst = ours[worst_name][0]
        common = ours.keys() & theirs.keys()
        largest = max(abs(ours[name][0] - theirs[name]) for name in common)
        rows.append((mode, reported, worst, worst_name, len(theirs), len(ours), len(common), largest))
        if abs(worst - reported) > MATCH_TOLERANCE or largest > MATCH_TOLERANCE or len(common) != len(theirs):
            fail(f"{mode}: reference session does not match sign-off (worst {worst:.3f} against {reported:.3f} ps, "
                 f"{len(common)} of {len(theirs)} endpoints, largest endpoint difference {largest:.3f} ps)")
    return rows


def compare(estimate, reference):
    common = estimate.keys() & reference.keys()
    worst_name = min(reference, key=lambda name: reference[name][0])
    at_worst = None
    if worst_name in estimate:
        at_worst = estimate[worst_name][0] - reference[worst_name][0]
    near = [name for name in reference if reference[name][0] < NEAR]
    near_common = [name for name in near if name in estimate]
    differences = [estimate[name][0] - reference[name][0] for name in near_common]
    result = {
        "worst_name": worst_name,
        "worst_slack": reference[worst_name][0],
        "at_worst": at_worst,
        "common": len(common),
        "near": len(near),
        "count": len(differences),
    }
    if differences:
        largest = max(near_common, key=lambda name: estimate[name][0] - reference[name][0])
        result.update(
            median=quantile(differences, 0.5),
            p5=quantile(differences, 0.05),
            p95=quantile(differences, 0.95),
            max=max(differences),
            max_name=largest,
            min=min(differences),
            over=sum(difference > 5.0 for difference in differences),
        )
    return result


def figure(value):
    return "n/a" if value is None else f"{value:+.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table(args):
    checked = confirm(args.sessions, args.timing)
    references = {mode: read_session(args.sessions / f"signoff-{mode}.tsv") for mode in MODES}

    measured = []
    missing = []
    for name, source, constraints, corners in ESTIMATORS:
        path = args.sessions / f"{name}.tsv"
        if not path.is_file():
            missing.append(name)
            continue
        estimate = read_session(path)
        modes = MODES if constraints == "flow" else (constraints,)
        for mode in modes:
            measured.append((name, source, constraints, corners, mode, compare(estimate, references[mode])))
    if not measured:
        fail("no estimate session to compare")
    if missing and not args.partial:
        fail(f"sessions missing: {' '.join(missing)}")

    lines = [
        "Hold estimates against sign-off",
        "===============================",
        "",
        f"This file is generated by scripts/hold_estimates.py from the sessions in {args.sessions_label}.",
        "",
        f"The database is {args.database}, and sign-off timed it with {args.parasitics}.",
        "Every slack is the worst hold slack of an endpoint at the FF corner, in ps.",
        "A difference is the estimate less sign-off, so a positive one means that the estimate is optimistic.",
        f"The spread covers the endpoints whose sign-off slack is under {NEAR:.0f} ps and that the estimate times,",
        "and the last column counts those that the estimate reads more than 5 ps above sign-off.",
        "",
        "Reference sessions",
        "------------------",
        "",
        "Each mode is timed in plain openroad on sign-off's FF parasitics, with the derived sequential views,",
        "and is compared with sign-off's own report before it is used.",
        "",
    ]
    rows = [(mode, f"{reported:+.2f}", f"{worst:+.2f}", f"``{worst_name}``", theirs, common, f"{largest:.3f}")
            for mode, reported, worst, worst_name, theirs, ours, common, largest in checked]
    lines += rst_table(("Mode", "Sign-off worst", "Session worst", "Endpoint", "Sign-off endpoints",
                        "Matched", "Largest difference"), rows)
    lines += ["", "Estimates", "---------", ""]
    rows = []
    for name, source, constraints, corners, mode, result in measured:
        spread = [figure(result.get(key)) for key in ("median", "p5", "p95", "max")]
        rows.append((name, source, f"{constraints}.sdc", corners, mode, result["common"],
                     figure(result["at_worst"]), f"{result['count']} of {result['near']}", *spread,
                     figure(result.get("min")), result.get("over", "n/a")))
    lines += rst_table(("Session", "Parasitics", "Constraints", "Corners", "Mode", "Endpoints",
                        "At worst", "Under 30 ps", "Median", "5 %", "95 %", "Max", "Min", "Over +5"), rows)
    lines += ["", "The worst sign-off endpoint of each mode:", ""]
    for mode in MODES:
        reference = references[mode]
        worst_name = min(reference, key=lambda name: reference[name][0])
        lines.append(f"* {mode}: ``{worst_name}`` at {reference[worst_name][0]:+.2f} ps.")
    lines += ["", "The endpoint of the largest difference in each row:", ""]
    for name, source, constraints, corners, mode, result in measured:
        if "max_name" in result:
            lines.append(f"* {name}, {mode}: ``{result['max_name']}`` ({figure(result['max'])} ps).")
    if missing:
        lines += ["", f"Not measured: {', '.join(missing)}."]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sessions", type=Path)
    parser.add_argument("--timing", type=Path, required=True, help="sign-off's timing folder")
    parser.add_argument("--database", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--sessions-label", default=None)
    parser.add_argument("--partial", action="store_true", help="tabulate the sessions that exist")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    if args.sessions_label is None:
        args.sessions_label = str(args.sessions)
    table(args)


if __name__ == "__main__":
    main()
