#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import sys
import tempfile

SESSIONS = ["perf-slow", "perf-fast", "low-slow", "low-fast"]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
ARRIVAL_FIELDS = ["mode", "corner", "pin", "cell", "source", "period", "rise_edge", "fall_edge",
                  "late_rise", "late_fall", "early_rise", "early_fall"]
# Sign-off's timer writes the root's rise latency without derates, which is
# the mean of the session's early and late arrivals up to rounding.
SIGNOFF_TOLERANCE_PS = 1.0


class SessionError(Exception):
    pass


def read_session(directory, session):
    mode, corner = session.split("-")
    log_path = os.path.join(directory, f"{session}.log")
    exit_path = os.path.join(directory, f"{session}.exit")
    if not os.path.exists(log_path):
        raise SessionError(f"no log {log_path}")
    if not os.path.exists(exit_path):
        raise SessionError(f"no exit status {exit_path}")
    with open(exit_path) as handle:
        status = handle.read().strip()
    arrival = None
    trace = []
    done = False
    with open(log_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith(("ERROR", "Error", "[ERROR")):
                raise SessionError(f"{log_path} line {number}: {line}")
            if line.startswith("TRACE\t"):
                fields = line.split("\t")
                if len(fields) != 7:
                    raise SessionError(f"{log_path} line {number}: trace line not read: {line}")
                trace.append(fields[1:])
            elif line.startswith("ARRIVAL"):
                fields = line.split("\t")[1:]
                if arrival is not None or len(fields) != len(ARRIVAL_FIELDS):
                    raise SessionError(f"{log_path} line {number}: arrival line not read: {line}")
                row = dict(zip(ARRIVAL_FIELDS, fields))
                try:
                    for field in ARRIVAL_FIELDS[5:]:
                        row[field] = float(row[field])
                except ValueError:
                    raise SessionError(f"{log_path} line {number}: arrival line not read: {line}")
                arrival = row
            elif line == f"mux_phase {mode} {corner}: done":
                done = True
    if status != "0" or not done:
        raise SessionError(f"{log_path}: session ended with exit {status} {'after' if done else 'before'} its last line")
    if arrival is None:
        raise SessionError(f"{log_path}: no arrival line")
    if arrival["mode"] != mode or arrival["corner"] != CORNER_TAGS[corner]:
        raise SessionError(f"{log_path}: arrivals of {arrival['mode']} {arrival['corner']}, expected {mode} {corner}")
    return arrival, trace


def phases(arrival):
    # The source has a 50% waveform, so each phase at the root is its half
    # period moved by the difference of the fall and rise delays.
    high_half = arrival["fall_edge"] - arrival["rise_edge"]
    low_half = arrival["period"] - high_half
    result = {}
    for timing in ("late", "early"):
        rise = arrival[f"{timing}_rise"]
        fall = arrival[f"{timing}_fall"]
        for delay in (rise, fall):
            if not 0.0 <= delay < min(high_half, low_half):
                raise SessionError(f"{arrival['mode']} {arrival['corner']}: {timing} delay {delay:.2f} ps at "
                                   f"{arrival['pin']} is not within a phase of its source edge")
        result[("high", timing)] = high_half + (fall - rise)
        result[("low", timing)] = low_half - (fall - rise)
    return result


def signoff_root(path, source):
    # the root of core_clk and the source's period as sign-off's timer lists them, in ns
    if not os.path.exists(path):
        raise SessionError(f"no sign-off timing table {path}")
    origins = []
    periods = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "origin" and len(fields) > 1 and fields[1] == "core_clk":
                origins.append(fields)
            elif fields[0] == "clock" and len(fields) > 1 and fields[1] == source:
                periods.append(fields)
    if len(origins) != 1 or len(origins[0]) != 4:
        raise SessionError(f"{path}: origin row of core_clk not read ({len(origins)} found)")
    if len(periods) != 1 or len(periods[0]) < 3:
        raise SessionError(f"{path}: clock row of {source} not read ({len(periods)} found)")
    try:
        return origins[0][2], float(origins[0][3]) * 1000.0, float(periods[0][2]) * 1000.0
    except ValueError:
        raise SessionError(f"{path}: origin or clock row not read")


def compare_signoff(arrival, table):
    pin, rise, period = signoff_root(table, arrival["source"])
    if pin != arrival["pin"]:
        raise SessionError(f"{table}: sign-off takes core_clk from {pin}, the session from {arrival['pin']}")
    if abs(period - arrival["period"]) > 0.05:
        raise SessionError(f"{table}: sign-off times {arrival['source']} at {period:.2f} ps, "
                           f"the session at {arrival['period']:.2f} ps")
    mean = (arrival["late_rise"] + arrival["early_rise"]) / 2.0
    print(f"root {arrival['mode']} {arrival['corner']}: mean rise {mean:.2f} ps, sign-off {rise:.2f} ps, "
          f"period {period:.2f} ps in both")
    if abs(mean - rise) > SIGNOFF_TOLERANCE_PS:
        raise SessionError(f"mean rise {mean:.2f} ps at {pin} is {mean - rise:+.2f} ps from sign-off's {rise:.2f} ps")


def check(directory, limit, signoff_dir, pending, sessions=SESSIONS):
    misses = []
    figures = []
    if not signoff_dir:
        print("NOTE no comparison with sign-off's timing table")
    for session in sessions:
        mode, corner = session.split("-")
        key = f"{mode}_{CORNER_TAGS[corner]}"
        try:
            arrival, trace = read_session(directory, session)
            for pin, cell, late_rise, late_fall, early_rise, early_fall in trace:
                print(f"trace {mode} {CORNER_TAGS[corner]}: {pin} ({cell}) rise {late_rise} late {early_rise} early, "
                      f"fall {late_fall} late {early_fall} early (ps after the source's rising edge)")
            result = phases(arrival)
            print(f"root {mode} {arrival['corner']}: {arrival['pin']} ({arrival['cell']}), source {arrival['source']} "
                  f"period {arrival['period']:.2f} ps, rise {arrival['late_rise']:.2f} late {arrival['early_rise']:.2f} "
                  f"early, fall {arrival['late_fall']:.2f} late {arrival['early_fall']:.2f} early (ps after each edge)")
            if signoff_dir:
                compare_signoff(arrival, os.path.join(signoff_dir, mode, arrival["corner"], "sta.tsv"))
        except SessionError as error:
            misses.append(f"mux_phase_session_{key}  no result: {error}")
            continue
        for (level, timing), value in sorted(result.items()):
            name = f"mux_phase_{level}_{timing}_{key}_ps"
            figures.append((name, value))
            print(f"FIGURE {name} {value:.1f}")
            if value < limit:
                misses.append(f"mux_phase_{level}_{timing}_{key}  {value:.1f} ps at {arrival['pin']} "
                              f"({arrival['cell']}), under the {limit:g} ps limit")
    if figures:
        print(f"FIGURE mux_phase_shortest_ps {min(value for name, value in figures):.1f}")
    for miss in misses:
        print(f"MISS {miss}")
    if pending and misses:
        with open(pending, "a") as handle:
            for miss in misses:
                handle.write(miss + "\n")
    print(f"check_mux_phase: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


def write_session(directory, session, lines, status="0"):
    with open(os.path.join(directory, f"{session}.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, f"{session}.exit"), "w") as handle:
        handle.write(status + "\n")


def good_lines(session, fall_delay=77.0):
    mode, corner = session.split("-")
    period = 888.9 if mode == "perf" else 1777.8
    fields = [mode, CORNER_TAGS[corner], "u_root/Y", "OR3x4_ASAP7_75t_SL", "core_a" if mode == "perf" else "core_b",
              f"{period:.2f}", "0.00", f"{period / 2:.2f}", "70.00", f"{fall_delay:.2f}", "64.00", f"{fall_delay - 8:.2f}"]
    return ["ARRIVAL\t" + "\t".join(fields), f"mux_phase {mode} {corner}: done"]


def run_quietly(directory, limit, pending=None, signoff_dir=None):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        status = check(directory, limit, signoff_dir, pending)
    return status, output.getvalue()


def write_signoff(directory, pin, rise_ns, period_ns):
    for session in SESSIONS:
        mode, corner = session.split("-")
        folder = os.path.join(directory, mode, CORNER_TAGS[corner])
        os.makedirs(folder, exist_ok=True)
        source = "core_a" if mode == "perf" else "core_b"
        period = period_ns if mode == "perf" else 1.7778
        with open(os.path.join(folder, "sta.tsv"), "w") as handle:
            handle.write(f"clock\t{source}\t{period:.6f}\t\t{source}_clk\n")
            handle.write(f"origin\tcore_clk\t{pin}\t{rise_ns:.6f}\n")


def selftest(limit):
    # Each bad input must fail for its own reason, and the good one pass.
    results = []
    with tempfile.TemporaryDirectory() as directory:
        for session in SESSIONS:
            write_session(directory, session, good_lines(session))
        status, output = run_quietly(directory, limit)
        results.append(("good tables", status == 0 and "check_mux_phase: PASS" in output, output))

        write_session(directory, "perf-slow", good_lines("perf-slow", fall_delay=125.0))
        pending = os.path.join(directory, "pending.txt")
        status, output = run_quietly(directory, limit, pending)
        with open(pending) as handle:
            rows = handle.read()
        results.append(("fall 55 ps after rise in perf at SS", status == 1 and "mux_phase_low_early_perf_SS " in rows
                        and "mux_phase_low_late_perf_SS " in rows and "mux_phase_high" not in rows, output))
        write_session(directory, "perf-slow", good_lines("perf-slow"))

        os.remove(os.path.join(directory, "low-fast.exit"))
        status, output = run_quietly(directory, limit)
        results.append(("a session without its exit status", status == 1 and "no exit status" in output, output))

        write_session(directory, "low-fast", good_lines("low-fast"), status="124")
        status, output = run_quietly(directory, limit)
        results.append(("a session that timed out", status == 1 and "ended with exit 124" in output, output))

        broken = good_lines("low-fast")
        broken[0] = broken[0].replace("70.00", "-")
        write_session(directory, "low-fast", broken)
        status, output = run_quietly(directory, limit)
        results.append(("an arrival line without one arrival", status == 1 and "arrival line not read" in output, output))
        write_session(directory, "low-fast", ["ERROR no clock core_clk in low", "mux_phase low fast: done"], status="1")
        status, output = run_quietly(directory, limit)
        results.append(("a session without core_clk", status == 1 and "ERROR no clock core_clk" in output, output))
        write_session(directory, "low-fast", good_lines("low-fast"))

        signoff_dir = os.path.join(directory, "signoff")
        write_signoff(signoff_dir, "u_root/Y", 0.067, 0.8889)
        status, output = run_quietly(directory, limit, signoff_dir=signoff_dir)
        results.append(("sign-off's table of the same root", status == 0 and "check_mux_phase: PASS" in output, output))
        write_signoff(signoff_dir, "u_other/Y", 0.067, 0.8889)
        status, output = run_quietly(directory, limit, signoff_dir=signoff_dir)
        results.append(("sign-off's table with another root", status == 1 and "sign-off takes core_clk from u_other/Y"
                        in output, output))
        write_signoff(signoff_dir, "u_root/Y", 0.067, 0.8333)
        status, output = run_quietly(directory, limit, signoff_dir=signoff_dir)
        results.append(("sign-off's table at another period", status == 1 and "sign-off times core_a at 833.30 ps"
                        in output, output))
        write_signoff(signoff_dir, "u_root/Y", 0.0745, 0.8889)
        status, output = run_quietly(directory, limit, signoff_dir=signoff_dir)
        results.append(("sign-off's rise 7.5 ps later", status == 1 and "from sign-off's 74.50 ps" in output, output))
    failed = 0
    for name, ok, output in results:
        lines = [line for line in output.splitlines() if line.startswith(("MISS", "check_mux_phase"))]
        print(f"selftest mux_phase: {name}: {'as expected' if ok else 'NOT as expected'}")
        for line in lines:
            print(f"    {line}")
        failed += 0 if ok else 1
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?", help="folder of the session logs and exit files")
    parser.add_argument("--limit", type=float, required=True, help="shortest phase allowed, ps")
    parser.add_argument("--signoff", help="sign-off timing folder, compared with the rise latency at the root")
    parser.add_argument("--pending", help="file that takes a row for each miss")
    parser.add_argument("--sessions", default=",".join(SESSIONS), help="sessions to read, mode-corner")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest(arguments.limit)
    if not arguments.directory:
        parser.error("a session folder is needed")
    sessions = arguments.sessions.split(",")
    unknown = [session for session in sessions if session not in SESSIONS]
    if unknown:
        parser.error(f"unknown sessions {unknown}")
    return check(arguments.directory, arguments.limit, arguments.signoff, arguments.pending, sessions)


if __name__ == "__main__":
    sys.exit(main())
