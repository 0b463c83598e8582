#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

COLUMNS = ["pin", "branch", "kind", "early_rise_ps", "late_rise_ps", "early_fall_ps", "late_fall_ps"]
PER_BRANCH = 25
# Sign-off's timer writes the arrival without derates. The check's early and
# late arrivals scale every cell and net delay on the same path by 0.95 and
# 1.05, so their mean is that arrival up to rounding. 1 ps leaves room for
# rounding and for small extraction differences, and still fails on the
# wrong edge (26 ps at the core mux) or on a derate counted once (15 ps).
TOLERANCE_PS = 1.0
# The check leaves the clock-generation registers out in scan_shift.
LEFT_OUT_PREFIX = "u_clkgen."


class CompareError(Exception):
    pass


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CompareError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise CompareError(f"{path} line {number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            try:
                for column in COLUMNS[3:]:
                    row[column] = float(row[column])
            except ValueError:
                raise CompareError(f"{path} line {number}: no arrival for {row['pin']} ({line.strip()})")
            if row["kind"] not in ("flop", "latch", "macro") or "," in row["branch"] or row["branch"] == "none":
                raise CompareError(f"{path} line {number}: kind {row['kind']}, branch {row['branch']}")
            if row["pin"] in rows:
                raise CompareError(f"{path} line {number}: {row['pin']} twice")
            rows[row["pin"]] = row
    if not rows:
        raise CompareError(f"{path}: no sink")
    return rows


def read_signoff(path):
    sinks = {}
    macro_pins = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro_pin" and len(fields) == 2:
                macro_pins.add(fields[1])
            if fields[0] != "sink":
                continue
            if len(fields) != 4 or fields[1] != "scan_clk":
                raise CompareError(f"{path} line {number}: sink row not read: {line.strip()}")
            try:
                arrival = float(fields[3]) * 1000.0
            except ValueError:
                raise CompareError(f"{path} line {number}: arrival not read: {line.strip()}")
            if fields[2] in sinks:
                raise CompareError(f"{path} line {number}: {fields[2]} twice")
            sinks[fields[2]] = arrival
    if not sinks:
        raise CompareError(f"{path}: no sink row")
    return sinks, macro_pins


# Sign-off gives a lockup latch (transparent while its clock is low) the
# arrival of the falling, opening edge less half the period, and every other
# sink its rising edge. Latches are compared on the fall columns.
def nominal(row):
    if row["kind"] == "latch":
        return (row["early_fall_ps"] + row["late_fall_ps"]) / 2.0
    return (row["early_rise_ps"] + row["late_rise_ps"]) / 2.0


def sample(rows):
    picked = {}
    branches = sorted({row["branch"] for row in rows.values()})
    for branch in branches:
        members = sorted(pin for pin, row in rows.items() if row["branch"] == branch)
        flops = [pin for pin in members if rows[pin]["kind"] == "flop"]
        count = min(PER_BRANCH, len(flops))
        for index in range(count):
            picked.setdefault(flops[(2 * index + 1) * len(flops) // (2 * count)], "sample")
        by_arrival = sorted(members, key=lambda pin: rows[pin]["late_rise_ps"])
        picked[by_arrival[0]] = "earliest"
        picked[by_arrival[-1]] = "latest"
        if flops:
            flops.sort(key=lambda pin: rows[pin]["late_rise_ps"])
            picked.setdefault(flops[0], "earliest flop")
            picked.setdefault(flops[-1], "latest flop")
        for pin in members:
            if rows[pin]["kind"] in ("latch", "macro"):
                picked.setdefault(pin, rows[pin]["kind"])
    return branches, picked


def compare(table_path, signoff_path):
    rows = read_table(table_path)
    sinks, macro_pins = read_signoff(signoff_path)
    problems = []

    # the same sinks on both sides
    left_out = [pin for pin in sinks if pin.startswith(LEFT_OUT_PREFIX) and pin not in rows]
    unmatched = sorted(pin for pin in sinks if pin not in rows and not pin.startswith(LEFT_OUT_PREFIX))
    unlisted = sorted(pin for pin, row in rows.items() if pin not in sinks and not (row["kind"] == "macro" and pin in macro_pins))
    not_compared = sorted(pin for pin in rows if pin not in sinks and pin not in unlisted)
    if unmatched:
        problems.append(f"{len(unmatched)} sign-off sinks not in the check's table, first {unmatched[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} sinks of the check not found in sign-off's table, first {unlisted[0]}")
    print(f"sinks: {len(rows)} in the check's table, {len(sinks)} in sign-off's; {len(left_out)} clock-generation "
          f"registers left out by the check; {len(not_compared)} macro clock pins without a sign-off sink row")

    # sample per branch
    branches, picked = sample(rows)
    print(f"{'branch':9} {'kind':6} {'reason':16} {'early':>8} {'late':>8} {'mean':>8} {'sign-off':>8} {'diff':>7}  pin")
    worst_sample = {branch: (0.0, "") for branch in branches}
    for pin in sorted(picked, key=lambda name: (rows[name]["branch"], rows[name]["late_rise_ps"])):
        row = rows[pin]
        edge = "fall" if row["kind"] == "latch" else "rise"
        early = row[f"early_{edge}_ps"]
        late = row[f"late_{edge}_ps"]
        if pin not in sinks:
            print(f"{row['branch']:9} {row['kind']:6} {picked[pin]:16} {early:8.3f} {late:8.3f} {nominal(row):8.3f} "
                  f"{'none':>8} {'':>7}  {pin} (sign-off writes no sink row for macro clock pins)")
            continue
        difference = nominal(row) - sinks[pin]
        print(f"{row['branch']:9} {row['kind']:6} {picked[pin]:16} {early:8.3f} {late:8.3f} {nominal(row):8.3f} "
              f"{sinks[pin]:8.3f} {difference:+7.3f}  {pin}")
        if abs(difference) >= abs(worst_sample[row["branch"]][0]):
            worst_sample[row["branch"]] = (difference, pin)
        if row["kind"] == "latch":
            rise = (row["early_rise_ps"] + row["late_rise_ps"]) / 2.0
            print(f"{'':33} rising edge of this latch: mean {rise:.3f} ps, {rise - sinks[pin]:+.3f} ps from sign-off")

    # every sink that both sides list
    worst_all = {branch: (0.0, "") for branch in branches}
    counted = {branch: 0 for branch in branches}
    for pin, row in rows.items():
        if pin in sinks:
            difference = nominal(row) - sinks[pin]
            counted[row["branch"]] += 1
            if abs(difference) >= abs(worst_all[row["branch"]][0]):
                worst_all[row["branch"]] = (difference, pin)
    for branch in branches:
        sampled = sum(1 for pin in picked if rows[pin]["branch"] == branch and pin in sinks)
        print(f"branch {branch}: worst {worst_sample[branch][0]:+.3f} ps over {sampled} sampled sinks "
              f"({worst_sample[branch][1]}), worst {worst_all[branch][0]:+.3f} ps over all {counted[branch]} "
              f"({worst_all[branch][1]})")
        for label, (difference, pin) in (("sampled", worst_sample[branch]), ("all", worst_all[branch])):
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"branch {branch}: {pin} differs by {difference:+.3f} ps ({label}), tolerance {TOLERANCE_PS} ps")
    return problems


def write_case(folder, shift_ps=0.0, drop=None, bad_value=False):
    table = os.path.join(folder, "sinks.tsv")
    signoff = os.path.join(folder, "sta.tsv")
    with open(table, "w") as rows, open(signoff, "w") as sinks:
        rows.write("\t".join(COLUMNS) + "\n")
        sinks.write("clock\tscan_clk\t10.000000\n")
        sinks.write("sink\tscan_clk\tu_clkgen.stage[0]/CLK\t0.100000\n")
        for branch, base in (("fab_root", 250.0), ("core_mux", 270.0)):
            for index in range(40):
                pin = f"u_{branch}.data[{index}]/CLK"
                late = base + index * 0.5
                early = late * 0.95 / 1.05
                rows.write(f"{pin}\t{branch}\tflop\t{early:.3f}\t{late:.3f}\t{early + 20:.3f}\t{late + 20:.3f}\n")
                arrival = (early + late) / 2.0 + (shift_ps if index == 17 and branch == "core_mux" else 0.0)
                if pin != drop:
                    sinks.write(f"sink\tscan_clk\t{pin}\t{arrival / 1000.0:.6f}\n")
            latch = f"scan_lockup_{branch}/CLK"
            value = "none" if bad_value else f"{base + 30:.3f}"
            rows.write(f"{latch}\t{branch}\tlatch\t{base - 30:.3f}\t{base:.3f}\t{base - 10:.3f}\t{value}\n")
            sinks.write(f"sink\tscan_clk\t{latch}\t{(2 * base + 20) / 2000.0:.6f}\n")
            macro = f"u_{branch}.u_ram/clk"
            rows.write(f"{macro}\t{branch}\tmacro\t{base - 40:.3f}\t{base - 20:.3f}\t{base:.3f}\t{base + 20:.3f}\n")
            sinks.write(f"macro_pin\t{macro}\n")
    return ["--table", table, "--signoff", signoff]


def selftest():
    failures = 0
    cases = (("good", {}, 0, "PASS"),
             ("arrival 2 ps off", {"shift_ps": 2.0}, 1, "differs by"),
             ("sink missing from sign-off", {"drop": "u_fab_root.data[3]/CLK"}, 1, "not found in sign-off"),
             ("latch without a fall arrival", {"bad_value": True}, 1, "no arrival for"))
    for label, options, want, text in cases:
        with tempfile.TemporaryDirectory() as folder:
            command = [sys.executable, os.path.abspath(__file__)] + write_case(folder, **options)
            result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != want or text not in output:
            print(f"selftest {label}: exit {result.returncode}, expected {want} with '{text}'")
            print(output)
            failures += 1
        else:
            print(f"selftest {label}: exit {result.returncode}, {output.strip().splitlines()[-1]}")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    parser = argparse.ArgumentParser(description="the check's scan_clk sink arrivals against sign-off's")
    parser.add_argument("--table", required=True, help="sink table of the check's scan_shift session")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of scan_shift at the same corner")
    args = parser.parse_args()
    try:
        problems = compare(args.table, args.signoff)
    except (CompareError, OSError) as error:
        print(f"compare_sinks: FAIL, {error}")
        return 1
    for problem in problems:
        print(f"MISS scan_clk_sink_arrivals  {problem}")
    print(f"compare_sinks: {'FAIL' if problems else 'PASS'} (tolerance {TOLERANCE_PS} ps)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
