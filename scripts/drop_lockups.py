#!/usr/bin/env python3
"""Remove the scan lockup latches from a netlist for a functional proof.

A lockup latch sits between two stretches of a scan chain; its output
reaches only scan inputs (SI pins), through buffers that repair may have
put in, and a proof with scan_en held low never reads those. Each lockup
named by --name goes with the buffers and inverters behind it, and every SI
pin that they drove is tied low. The script stops if a lockup's output
reaches anything but SI pins (through buffers and inverters), a port among
them, if a lockup has no output, or if the netlist holds a number of
lockups other than --count, so that a changed scan structure is never
proved by accident. --selftest feeds it a good netlist and three bad ones.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\S+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = ("Q", "QN", "Y", "CON", "SN", "GCLK")
REPEATER = re.compile(r"(BUF|INV|HB)\w*_ASAP7_")


class Refused(Exception):
    pass


def connections(text):
    return {pin: net for pin, net in PIN.findall(text)}


def drop(text, name_pattern, count):
    """The netlist without its lockups, and the counts of removed lockups,
    buffers and tied scan inputs."""
    name_rule = re.compile(name_pattern)
    instances = list(INSTANCE.finditer(text))
    lockups = []
    readers = {}
    pins_of = {}
    for match in instances:
        cell, name = match.group(1), match.group(2)
        pins = connections(match.group(3))
        pins_of[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append((name, pin))
        if name_rule.fullmatch(name):
            if not pins.get("Q"):
                raise Refused(f"lockup {name} ({cell}) has no output net")
            lockups.append((name, pins["Q"]))
    if len(lockups) != count:
        raise Refused(f"{len(lockups)} lockups match {name_pattern}, expected {count}")

    # Each lockup's output is followed through buffers and inverters to its
    # sinks, which must all be scan inputs.
    dropped = set()
    tie = {}
    for name, net in lockups:
        dropped.add(name)
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.search(r"\b(output|inout)\s+(\[[^\]]+\]\s*)?" + re.escape(current) + r"\s*;", text):
                raise Refused(f"lockup {name} reaches the port {current}")
            sinks = readers.get(current, [])
            if not sinks:
                raise Refused(f"net {current} behind lockup {name} reaches no pin")
            for reader, pin in sinks:
                cell, pins = pins_of[reader]
                if pin == "SI":
                    tie.setdefault(reader, []).append(current)
                elif pin == "A" and REPEATER.match(cell) and "Y" in pins:
                    dropped.add(reader)
                    frontier.append(pins["Y"])
                else:
                    raise Refused(f"lockup {name} reaches {reader}/{pin} ({cell}), not a scan input")

    tied = 0
    pieces = []
    position = 0
    for match in instances:
        pieces.append(text[position:match.start()])
        position = match.end()
        name = match.group(2)
        if name in dropped:
            continue
        block = match.group(0)
        for net in tie.get(name, []):
            block, replaced = re.subn(r"\.SI\s*\(\s*" + re.escape(net) + r"\s*\)", ".SI(1'b0)", block)
            if replaced != 1:
                raise Refused(f"{name}/SI not rewritten")
            tied += 1
        pieces.append(block)
    pieces.append(text[position:])
    if tied < len(lockups):
        raise Refused(f"{len(lockups)} lockups drive only {tied} scan inputs")
    return "".join(pieces), len(lockups), len(dropped) - len(lockups), tied


GOOD = """module toroa_dtl(a, c, s, b);
  input a; input c; input s; output b;
  wire scan_lockup_0_q; wire n1; wire n2;
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(c),
    .D(n2),
    .Q(scan_lockup_0_q));
  BUFx2_ASAP7_75t_R load_slew1 (.A(scan_lockup_0_q),
    .Y(n1));
  SDFHx1_ASAP7_75t_R f1 (.CLK(c),
    .D(a),
    .SE(s),
    .SI(n1),
    .QN(n2));
  INVx1_ASAP7_75t_R u1 (.A(n2),
    .Y(b));
endmodule
"""


def selftest():
    result, lockups, buffers, tied = drop(GOOD, r"scan_lockup_\d+", 1)
    if (lockups, buffers, tied) != (1, 1, 1) or "scan_lockup_0 " in result or ".SI(1'b0)" not in result:
        sys.exit("selftest: the good netlist was not rewritten as expected")
    print("selftest drop_lockups: good netlist: 1 lockup, 1 buffer, 1 scan input tied")
    bad = {
        "lockup read by a data pin": GOOD.replace(".D(a)", ".D(n1)").replace(".SI(n1)", ".SI(a)"),
        "lockup count other than expected": GOOD.replace("scan_lockup_0 (", "scan_spare_0 ("),
        "lockup reaching a port": GOOD.replace(".Y(b)", ".Y(n3)").replace(".Y(n1)", ".Y(b)").replace(".SI(n1)", ".SI(a)"),
    }
    for label, text in bad.items():
        try:
            drop(text, r"scan_lockup_\d+", 1)
        except Refused as refusal:
            print(f"selftest drop_lockups: {label}: refused ({refusal})")
            continue
        sys.exit(f"selftest drop_lockups: {label} was not refused")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("output", nargs="?")
    parser.add_argument("--name", default=r"scan_lockup_\d+", help="regular expression for the lockup instances")
    parser.add_argument("--count", type=int, help="lockups that the netlist must hold")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return
    if not args.netlist or not args.output or args.count is None:
        parser.error("NETLIST, OUTPUT and --count are required")
    try:
        result, lockups, buffers, tied = drop(open(args.netlist).read(), args.name, args.count)
    except Refused as refusal:
        sys.exit(f"{args.netlist}: {refusal}")
    with open(args.output, "w") as handle:
        handle.write(result)
    print(f"drop_lockups: {lockups} lockups and {buffers} buffers behind them removed, {tied} scan inputs tied low")


if __name__ == "__main__":
    main()
