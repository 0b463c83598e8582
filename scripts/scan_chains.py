#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp\d+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\d+\w*|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
CHAIN_COUNT = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$.\[\]]+)\s*=\s*(\\\S+\s|[\w$.\[\]']+)\s*;\s*$")


class ChainError(Exception):
    pass


def net_name(text):
    return text.strip()


def statements(path):
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            buffer.append(line)
            if stripped.endswith(";"):
                yield " ".join(part.strip() for part in buffer) + "\n"
                buffer = []


def read_netlist(path):
    instances = {}
    drivers = {}
    loads = {}
    aliases = {}
    for text in statements(path):
        match = ASSIGN.match(text)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(text)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"):
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        raise ChainError(f"{path}: no cell instance read")
    return instances, drivers, loads, aliases


def trace_chain(chain, instances, drivers, aliases):
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    lockups = 0
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{chain}]":
            break
        driver = drivers.get(net, [])
        if len(driver) != 1:
            raise ChainError(f"chain {chain}: net {net} has {len(driver)} drivers after {len(flops)} flops")
        name, pin = driver[0]
        if name in seen:
            raise ChainError(f"chain {chain}: loop at {name}")
        seen.add(name)
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif LOCKUP.match(master) and pin == "Q":
            lockups += 1
            net = pins.get("D")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A")
        else:
            raise ChainError(f"chain {chain}: {name} ({master}) drives the chain after {len(flops)} flops")
        if not net:
            raise ChainError(f"chain {chain}: {name} has an open chain input")
    flops.reverse()
    return flops, lockups, inversions % 2


def trace(path):
    instances, drivers, _, aliases = read_netlist(path)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    chains = []
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        flops, lockups, invert = trace_chain(chain, instances, drivers, aliases)
        for flop in flops:
            if flop in on_chain:
                raise ChainError(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        chains.append((len(flops), lockups, invert))
    missing = scan_flops - set(on_chain)
    if missing:
        example = sorted(missing)[0]
        raise ChainError(f"{len(missing)} scan flops are on no chain, for example {example}")
    return chains, len(scan_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", help="write the chain table for the bench")
    args = parser.parse_args()

    try:
        chains, total = trace(args.netlist)
    except (ChainError, OSError, KeyError) as error:
        print(f"ERROR {error}")
        return 1

    for chain, (length, lockups, invert) in enumerate(chains):
        print(f"chain {chain}: {length} flops, {lockups} lockup latches, {'inverting' if invert else 'not inverting'}")
    print(f"FIGURE scan_flops {total}")
    print(f"FIGURE scan_chain_longest {max(length for length, _, _ in chains)}")
    if args.header:
        with open(args.header, "w") as handle:
            lengths = ", ".join(str(length) for length, _, _ in chains)
            inverts = ", ".join(f"1'b{invert}" for _, _, invert in chains)
            handle.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERT [{CHAIN_COUNT}] = '{{{inverts}}};\n")
            handle.write(f"localparam int LONGEST_CHAIN = {max(length for length, _, _ in chains)};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
