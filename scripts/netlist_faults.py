#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import ChainError, INVERTER, BUFFER, read_netlist, trace_chain


def rewrite_pin(text, master, instance, pin, net, replacement):
    start = text.find(f"{master} {instance} ")
    if start < 0:
        raise ChainError(f"{instance} not found in the netlist text")
    end = text.find(";", start)
    pattern = re.compile(r"(\." + pin + r"\s*\(\s*)" + re.escape(net) + r"(\s*\))")
    statement, count = pattern.subn(lambda match: match.group(1) + replacement + match.group(2), text[start:end])
    if count != 1:
        raise ChainError(f"{instance}: pin {pin} not rewritten")
    return text[:start] + statement + text[end:]


def break_chain(path, kind, chain):
    # scan enable tied off, or a link that skips a flop, half way along
    instances, drivers, _, aliases = read_netlist(path)
    flops, _, _ = trace_chain(chain, instances, drivers, aliases)
    victim = flops[len(flops) // 2]
    master, pins = instances[victim]
    if kind == "enable":
        pin, replacement = "SE", "1'b0"
    else:
        pin, replacement = "SI", instances[flops[len(flops) // 2 - 2]][1]["QN"]
    text = rewrite_pin(open(path).read(), master, victim, pin, pins[pin], replacement)
    return text, f"chain {chain} at {victim}: {pin} now {replacement}"


def unknown_source(path, port):
    # the register behind an output loses its input, as if never reset
    instances, drivers, _, aliases = read_netlist(path)
    net = port
    for _ in range(32):
        while net in aliases:
            net = aliases[net]
        driver = drivers.get(net, [])
        if len(driver) != 1:
            raise ChainError(f"{port}: net {net} has {len(driver)} drivers")
        name, pin = driver[0]
        master, pins = instances[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
            continue
        if "D" not in pins:
            raise ChainError(f"{port}: reached {name} ({master}), which is no register")
        text = rewrite_pin(open(path).read(), master, name, "D", pins["D"], "1'bx")
        return text, f"{port}: {name} D now 1'bx"
    raise ChainError(f"{port}: no register within 32 cells")


def powerup(path, pattern, top):
    # Forces the named registers low through the first 20 ns, as a power-up
    # value would. In a netlist the register's input is forced until its own
    # clock has also risen twice from a known low, since a register behind the
    # core mux sees no clock in the first 20 ns. Used only to see what else
    # stays unknown.
    lines = []
    if path == "rtl":
        for name in pattern.split(","):
            lines.append((f"{top}.{name}", None, f"{top}.{name}"))
    else:
        instances, _, _, _ = read_netlist(path)
        regex = re.compile(pattern)
        for name, (master, pins) in sorted(instances.items()):
            if regex.search(name.lstrip("\\")) and "D" in pins and "CLK" in pins:
                lines.append((f"{top}.{reference(pins['D'])}", f"{top}.{reference(pins['CLK'])}", name))
    if not lines:
        raise ChainError(f"no register matches {pattern}")
    text = ["module xprop_powerup;"]
    for target, clock, _ in lines:
        text += ["  initial begin", f"    force {target} = 1'b0;"]
        if clock is None:
            text += ["    #20;"]
        else:
            text += ["    fork", "      #20;", "      repeat (2) begin", f"        wait ({clock} === 1'b0);",
                     f"        wait ({clock} === 1'b1);", "      end", "    join"]
        text += [f"    release {target};", "  end"]
    text += ["endmodule", ""]
    return "\n".join(text), f"{len(lines)} registers start low: " + ", ".join(name for _, _, name in lines)


def reference(net):
    # an escaped name ends at white space
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else net + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain-enable", type=int, metavar="CHAIN")
    parser.add_argument("--chain-link", type=int, metavar="CHAIN")
    parser.add_argument("--unknown", metavar="PORT")
    parser.add_argument("--powerup", metavar="PATTERN", help="registers to start low (netlist regex, or names with 'rtl')")
    args = parser.parse_args()

    try:
        if args.chain_enable is not None:
            text, note = break_chain(args.netlist, "enable", args.chain_enable)
        elif args.chain_link is not None:
            text, note = break_chain(args.netlist, "link", args.chain_link)
        elif args.unknown:
            text, note = unknown_source(args.netlist, args.unknown)
        elif args.powerup:
            text, note = powerup(args.netlist, args.powerup, "xprop_tb.dut")
        else:
            parser.error("name one fault")
        with open(args.output, "w") as handle:
            handle.write(text)
    except (ChainError, OSError, KeyError) as error:
        print(f"ERROR {error}")
        return 1
    print(f"{args.output}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
