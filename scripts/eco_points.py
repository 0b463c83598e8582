#!/usr/bin/env python3
import argparse
import json
import re
import sys


def register(point):
    # u_regs.shadow[23]$_SDFFE_PP0P_:data -> u_regs.shadow[23]
    name = point.split(":")[0].replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--expect", nargs="+", required=True, help="registers whose next state may differ")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    problems = []
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        problems.append(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}), expected NOT-EQUIVALENT")
    if comparison.get("differences_truncated") is not False:
        problems.append("the list of differences is truncated or missing")
    if comparison.get("differences_found") != len(differences):
        problems.append(f"{comparison.get('differences_found')} differences found, {len(differences)} listed")

    found = set()
    for difference in differences:
        golden, candidate = difference.get("golden", ""), difference.get("candidate", "")
        if register(golden) != register(candidate) or not golden.endswith(":data"):
            problems.append(f"difference at {golden} against {candidate}, not at a register's next state")
        found.add(register(golden))
    expected = set(args.expect)
    for name in sorted(found - expected):
        problems.append(f"{name} differs and is not an expected point")
    for name in sorted(expected - found):
        problems.append(f"{name} was expected to differ and does not")

    lines = [f"compare points: {comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')}",
             f"differing points: {len(differences)}"]
    for difference in differences:
        witness = difference.get("witness", {})
        resets = ", ".join(f"{key}={value}" for key, value in sorted(witness.items()) if key.endswith("rst_n"))
        lines.append(f"  {difference.get('golden')} (witness: {resets or 'no reset pin'})")
    lines += [f"PROBLEM {problem}" for problem in problems]
    lines.append("eco points: " + ("FAIL" if problems else "PASS, only the expected registers differ"))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
