#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

MODES = ("perf", "low", "scan_shift")
CORNERS = (("SS", "slow"), ("TT", "typ"), ("FF", "fast"))
CLOCKS = ("core_clk", "cfg_clk", "fab_clk", "pix_clk", "scan_clk")


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    return report["verdict"], report["figures"]


def read_checks(paths):
    figures = {}
    results = []
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
                if match:
                    figures[match.group(1)] = float(match.group(2))
                elif re.match(r"(SCAN|XPROP) (PASS|FAIL)|check_cells: |check_clocks .*: ", line):
                    results.append(line.strip())
    return figures, results


def endpoints_under(report_path, mode, corner, limit_ns):
    # worst setup slack per endpoint from the sign-off timer's list
    path = os.path.join(os.path.dirname(report_path), "timing", mode, corner, "sta.tsv")
    worst = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                slack = float(fields[4])
                worst[fields[5]] = min(slack, worst.get(fields[5], slack))
    if not worst:
        sys.exit(f"eco_table: no setup slack in {path}")
    return float(sum(1 for slack in worst.values() if slack < limit_ns))


def hold_buffers(netlist_path):
    count = 0
    with open(netlist_path) as handle:
        for line in handle:
            if re.match(r"\s*\S+\s+\\?(hold\d+|eco\d_hold_\d+)\s*\(", line):
                count += 1
    return float(count)


def number(value, scale=1.0, digits=1):
    if value is None:
        return "missing"
    return f"{value * scale:.{digits}f}"


def change(before, after, scale=1.0, digits=1):
    if before is None or after is None:
        return "missing"
    delta = round((after - before) * scale, digits)
    return "none" if delta == 0 else f"{delta:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", metavar="REPORT CHECKS", required=True)
    parser.add_argument("--after", nargs="+", metavar="REPORT CHECKS", required=True)
    parser.add_argument("--netlists", nargs=2, help="netlists before and after, for the hold buffers")
    parser.add_argument("--under", type=float, help="count setup endpoints under this slack in ps, perf at SS")
    parser.add_argument("--titles", nargs=2, default=["release 1.1", "ECO 1"])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    verdicts = []
    rows = []
    missing = []
    sides = []
    for index, (report, *checks) in enumerate((args.before, args.after)):
        verdict, figures = read_report(report)
        own, results = read_checks(checks)
        if args.under is not None:
            figures["endpoints_under"] = endpoints_under(report, "perf", "SS", args.under / 1000.0)
        if args.netlists:
            figures["hold_buffers"] = hold_buffers(args.netlists[index])
        verdicts.append(verdict)
        sides.append((figures, own, results))

    def row(label, key, source, scale=1.0, digits=1):
        values = [side[source].get(key) for side in sides]
        for title, value in zip(args.titles, values):
            if value is None:
                missing.append(f"{title}: {key}")
        rows.append((label, number(values[0], scale, digits), number(values[1], scale, digits),
                     change(values[0], values[1], scale, digits)))

    # sign-off timing per mode and corner
    for mode in MODES:
        for corner, _ in CORNERS:
            row(f"setup slack {mode} {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", 0, 1000.0)
            row(f"hold slack {mode} {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", 0, 1000.0)

    if args.under is not None:
        row(f"setup endpoints under {args.under:.0f} ps, perf SS", "endpoints_under", 0, digits=0)

    # own clock check
    for mode in MODES:
        for corner, name in CORNERS:
            for clock in CLOCKS:
                key = f"clock_skew_{clock}_ps_{mode}_{name}"
                if any(key in side[1] for side in sides):
                    row(f"{clock} skew {mode} {corner} (ps)", key, 1)
                    row(f"{clock} insertion {mode} {corner} (ps)", f"clock_insertion_{clock}_ps_{mode}_{name}", 1)

    # scan_clk without the lockup latches, and each lockup latch
    for corner, name in CORNERS:
        key = f"clock_skew_scan_clk_flops_ps_scan_shift_{name}"
        if any(key in side[1] for side in sides):
            row(f"scan_clk skew of flops and macros scan_shift {corner} (ps)", key, 1)
            row(f"scan_clk insertion of flops and macros scan_shift {corner} (ps)",
                f"clock_insertion_scan_clk_flops_ps_scan_shift_{name}", 1)
        for latch in range(3):
            key = f"clock_arrival_scan_lockup_{latch}_ps_scan_shift_{name}"
            if any(key in side[1] for side in sides):
                row(f"scan_lockup_{latch} arrival scan_shift {corner} (ps)", key, 1)

    # scan, four-state start, cells, power and drop
    row("scan chains failed of 16", "scan_chains_failed", 1, digits=0)
    row("scan flops", "scan_flops", 1, digits=0)
    row("outputs unknown after reset", "xprop_unknown_outputs", 1, digits=0)
    row("placed cells", "placed_cells", 0, digits=0)
    if args.netlists:
        row("hold buffers", "hold_buffers", 0, digits=0)
    row("logic cells of the equivalence reference", "logic_cells", 0, digits=0)
    row("cell area (um2)", "cell_area_um2", 0, digits=2)
    row("utilization (%)", "utilisation_pct", 0, digits=4)
    row("SLVT share (%)", "slvt_share_pct", 1, digits=2)
    row("power (mW)", "power_mw", 0, digits=4)
    row("leakage power (mW)", "leakage_power_mw", 0, digits=4)
    row("IR drop (%)", "ir_drop_pct", 0, digits=3)
    row("IR drop (mV)", "ir_drop_mv", 0, digits=2)

    if missing:
        sys.exit("eco_table: figures missing: " + ", ".join(missing))

    widths = [max(len(cells[i]) for cells in rows + [("figure",) + tuple(args.titles) + ("change",)]) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. generated by scripts/eco_table.py from two sign-off reports and the own checks' logs", "",
             rule, " ".join(text.ljust(width) for text, width in zip(("figure",) + tuple(args.titles) + ("change",), widths)).rstrip(),
             rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip() for cells in rows]
    lines += [rule, ""]
    for title, verdict, side in zip(args.titles, verdicts, sides):
        lines.append(f"{title}: sign-off {verdict}; " + "; ".join(side[2]))
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
