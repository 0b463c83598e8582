#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not head:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_start = head.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    ports = [name.strip() for name in head.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        # the driven net stays, so the logic behind it is unchanged
        body, count = re.subn(r"\boutput\s+((?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", r"wire \1" + port + ";", body)
        if count != 1:
            sys.exit(f"{args.netlist}: no single output declaration of {port}")

    module = f"module {args.top}(" + ", ".join(ports) + ");"
    with open(args.output, "w") as handle:
        handle.write(text[:head.start()] + module + body + text[body_end:])


if __name__ == "__main__":
    main()
