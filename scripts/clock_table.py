"""Tables of clock insertion and of the forwarded clock from the clock_figures sessions."""

import argparse
import pathlib
import sys

MODES = ["perf", "low", "scan_shift"]
CORNERS = ["slow", "fast"]
BRANCH_NAMES = {
    "core": "core root",
    "cfg": "cfg gate",
    "fab": "fab root",
    "pix": "pix root",
    "direct": "none (clock-generation flops)",
}
KIND_NAMES = {"registers": "registers", "macros": "SRAM clock pins"}


def read_sessions(folder):
    rows = {}
    forwards = {}
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            log = folder / f"{mode}-{corner}.log"
            if not log.exists():
                failures.append(f"{log} is missing")
                continue
            lines = log.read_text().splitlines()
            if f"clock_figures {mode} {corner}: PASS" not in lines:
                failures.append(f"{log} has no PASS line")
                continue
            for line in lines:
                fields = line.split("\t")
                if fields[0] == "ROW":
                    _, _, _, clock, sources, branch, kind, count, low, middle, high, first, last = fields
                    rows[(mode, clock, branch, kind, corner)] = (int(count), float(low), float(middle), float(high))
                elif fields[0] == "FORWARD":
                    _, _, _, source, period, fall_edge, early_rise, late_rise, early_fall, late_fall, high = fields
                    forwards[(mode, corner)] = (source, float(period), float(fall_edge), float(early_rise),
                                                float(late_rise), float(early_fall), float(late_fall), float(high))
            if mode != "scan_shift" and (mode, corner) not in forwards:
                failures.append(f"{log} has no FORWARD line")
    return rows, forwards, failures


def source_pin(mode, clock, branch):
    if mode == "scan_shift":
        return "core_a_clk, core_b_clk" if branch == "direct" else "scan_clk"
    return {"core_a": "core_a_clk", "core_b": "core_b_clk", "core_clk": f"{'core_a' if mode == 'perf' else 'core_b'}_clk",
            "cfg_clk": f"{'core_a' if mode == 'perf' else 'core_b'}_clk", "fab_clk": "fab_clk", "pix_clk": "pix_clk"}[clock]


def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()

    rows, forwards, failures = read_sessions(args.folder)
    if failures:
        for failure in failures:
            print(f"MISS clock_figures  {failure}", file=sys.stderr)
        return 1

    order = {"core_a": 0, "core_b": 1, "core_clk": 2, "cfg_clk": 3, "fab_clk": 4, "pix_clk": 5, "scan_clk": 6}
    branch_order = {"core": 0, "cfg": 1, "fab": 2, "pix": 3, "direct": 4}
    keys = sorted({key[:4] for key in rows},
                  key=lambda key: (MODES.index(key[0]), order[key[1]], branch_order[key[2]], key[3]))
    body = []
    for mode, clock, branch, kind in keys:
        cells = [mode, clock, source_pin(mode, clock, branch), BRANCH_NAMES[branch], KIND_NAMES[kind]]
        counts = set()
        for corner in CORNERS:
            figure = rows.get((mode, clock, branch, kind, corner))
            if figure is None:
                print(f"MISS clock_figures  no {corner} figure for {mode} {clock} {branch} {kind}", file=sys.stderr)
                return 1
            counts.add(figure[0])
            cells += [f"{value:.1f}" for value in figure[1:]]
        if len(counts) != 1:
            print(f"MISS clock_figures  {mode} {clock} {branch} {kind} has {sorted(counts)} sinks by corner", file=sys.stderr)
            return 1
        cells.insert(5, str(counts.pop()))
        body.append(cells)
    header = ["mode", "clock", "pin", "root cell", "sinks", "count",
              "SS min", "SS median", "SS max", "FF min", "FF median", "FF max"]

    forward_body = []
    for mode in ["perf", "low"]:
        for corner in CORNERS:
            source, period, fall_edge, early_rise, late_rise, early_fall, late_fall, high = forwards[(mode, corner)]
            forward_body.append([mode, {"slow": "SS", "fast": "FF"}[corner], source, f"{early_rise:.1f}", f"{late_rise:.1f}",
                                 f"{early_fall:.1f}", f"{late_fall:.1f}", f"{period:.1f}", f"{fall_edge:.1f}", f"{high:.1f}"])
    forward_header = ["mode", "corner", "from pin", "rise early", "rise late", "fall early", "fall late",
                      "period", "high (generated)", "high at pin"]

    lines = [
        ".. generated by make clock-figures (scripts/clock_figures.tcl, scripts/clock_table.py); do not edit",
        "",
        f".. parasitics: {args.spef}",
        "",
        ".. _clock-insertion-table:",
        "",
        "Clock insertion delay (ps)",
        "--------------------------",
        "",
    ]
    lines += table(header, body)
    lines += ["", "Forwarded clock cfg_clk_out at its pin (ps)", "--------------------------------------------", ""]
    lines += table(forward_header, forward_body)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"clock_table: {len(body)} rows, 4 forwarded-clock rows to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
