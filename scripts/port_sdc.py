#!/usr/bin/env python3
import argparse
import re
import sys

OBJECT = re.compile(r"\[get_(ports|pins|cells|nets|clocks|lib_cells)\s")
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{([^}]+)\}\]")
DROPPED_COMMANDS = {"current_design", "set_timing_derate"}


def commands(path):
    text = []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#") or not line.strip():
            continue
        text.append(line)
    joined = "\n".join(text).replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in joined.split("\n")]


def objects(command):
    return set(OBJECT.findall(command))


def value_of(words, option):
    if option not in words:
        return None
    return words[words.index(option) + 1]


def bracket_name(command, kind, after=None):
    text = command if after is None else command[command.index(after):]
    found = re.search(r"\[get_%s \{([^}]+)\}\]" % kind, text)
    return found.group(1) if found else None


def port_exception(command):
    """The exception narrowed to its ports and clocks, or None where nothing of it is left."""
    option = re.compile(r"-(from|to|through) (\[list (?:\[get_\w+ \{[^}]*\}\]\s*)+\]|\[get_\w+ \{[^}]*\}\])")
    failed = False

    def narrow(found):
        nonlocal failed
        items = re.findall(r"\[get_(\w+) \{([^}]*)\}\]", found.group(2))
        kept = [f"[get_{kind} {{{name}}}]" for kind, name in items if kind in ("ports", "clocks")]
        if not kept or (found.group(1) == "through" and len(kept) < len(items)):
            failed = True
            return ""
        return f"-{found.group(1)} [list {' '.join(kept)}]"

    narrowed = option.sub(narrow, command)
    if failed:
        return None
    if objects(narrowed) - {"ports", "clocks"}:
        sys.exit(f"port_sdc: exception not understood: {command}")
    return narrowed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block_sdc")
    parser.add_argument("latency")
    parser.add_argument("registers")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    latency = {}
    latest = None
    for line in open(args.latency):
        if line.startswith("latest_register_arrival "):
            latest = float(line.split()[1])
            continue
        found = re.match(r"\{?([^{}]+?)\}?\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$", line.strip())
        if not found:
            sys.exit(f"port_sdc: unparsed latency line: {line.strip()}")
        pin, clock, early, late = found.groups()
        latency[(pin, clock)] = (float(early), float(late))
    if latest is None:
        sys.exit("port_sdc: no latest register arrival in the latency file")

    # clocks
    port_clocks = {}
    generated = {}
    for command in commands(args.block_sdc):
        words = command.split()
        if words[0] == "create_clock" and objects(command) == {"ports"}:
            port_clocks[value_of(words, "-name")] = command
        elif words[0] == "create_generated_clock":
            master = bracket_name(command, "clocks", "-master_clock")
            edges = re.search(r"-edges \{([^}]+)\}", command)
            if not master or not (edges or "-combinational" in words):
                sys.exit(f"port_sdc: generated clock not understood: {command}")
            target = command[command.rindex("[get_"):]
            generated[value_of(words, "-name")] = (master, edges.group(1) if edges else None, target)

    # A generated clock on a port is traced back to its port clock through
    # the clocks on inner pins, which the model does not have.
    kept_clocks = set(port_clocks)
    derived = {}
    for name, (master, edges, target) in generated.items():
        if not target.startswith("[get_ports"):
            continue
        all_edges = [edges] if edges else []
        while master not in port_clocks:
            if master not in generated:
                sys.exit(f"port_sdc: {name} comes from no port clock")
            master, edges, _ = generated[master]
            if edges:
                all_edges.append(edges)
        if len(all_edges) > 1:
            sys.exit(f"port_sdc: {name} divides more than once")
        source = bracket_name(port_clocks[master], "ports")
        shape = f"-edges {{{all_edges[0]}}}" if all_edges else "-combinational"
        derived[name] = (f"create_generated_clock -name {name} -source [get_ports {{{source}}}] "
                         f"-master_clock [get_clocks {{{master}}}] {shape} {target}")
        kept_clocks.add(name)

    # The model clocks the registers behind a divided clock on its master's
    # edges. A port that the block times against a divided port clock, and
    # whose registers all run on one divided clock, gets that clock's cycles
    # back by a multicycle path; a port that also reaches other registers
    # keeps one master cycle, which is tighter. Its setup check also takes
    # the uncertainty of the registers' clock, as in the block.
    uncertainty = {}
    for command in commands(args.block_sdc):
        words = command.split()
        if words[0] == "set_clock_uncertainty" and len(words) == 4:
            uncertainty[(words[3], words[1])] = words[2]

    def ratio_to_port_clock(name):
        ratio = 1
        while name not in port_clocks:
            if name not in generated:
                return None, None
            master, edges, _ = generated[name]
            if edges:
                first, second, third = (int(edge) for edge in edges.split())
                if second - first != 1 or (third - first) % 2:
                    sys.exit(f"port_sdc: divided clock not understood: {name} edges {edges}")
                ratio *= (third - first) // 2
            name = master
        return name, ratio

    spans = {}
    for line in open(args.registers):
        words = line.split()
        if len(words) < 3 or words[1] not in ("input", "output"):
            sys.exit(f"port_sdc: unparsed register clock line: {line.strip()}")
        port, direction, clock = words[:3]
        clocks = [name.strip("{}") for name in words[3:]]
        if clock not in derived:
            sys.exit(f"port_sdc: {port} is timed against {clock}, which is no generated port clock")
        if len(clocks) != 1:
            continue
        master, ratio = ratio_to_port_clock(clocks[0])
        if master is None or ratio == 1:
            continue
        if master != ratio_to_port_clock(clock)[0]:
            sys.exit(f"port_sdc: {port} reaches {clocks[0]}, which is not timed from the master of {clock}")
        spans.setdefault((direction, clock, clocks[0], master, ratio), []).append(port)

    lines = [args.header]
    for command in commands(args.block_sdc):
        words = command.split()
        kinds = objects(command)
        clocks = set(re.findall(r"\[get_clocks \{([^}]+)\}\]", command))
        if words[0] == "set_clock_uncertainty" and not clocks:
            clocks.add(words[-1])
        if words[0] in DROPPED_COMMANDS:
            continue
        if words[0] == "create_clock":
            if kinds == {"ports"}:
                lines.append(command)
            continue
        if words[0] == "create_generated_clock":
            name = value_of(words, "-name")
            if name in derived:
                lines.append(derived[name])
            continue
        if words[0] in ("set_clock_uncertainty", "set_propagated_clock"):
            if clocks <= kept_clocks:
                lines.append(command)
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            reference = REFERENCE.search(command)
            if not clocks <= kept_clocks:
                sys.exit(f"port_sdc: port delay against an inner clock: {command}")
            if reference:
                (clock,) = clocks
                early, late = latency[(reference.group(1), clock)]
                side = "-max" if "-max" in words else "-min"
                delay = float(words[1])
                if words[0] == "set_input_delay":
                    delay += late if side == "-max" else early
                else:
                    delay -= late if side == "-max" else early
                command = REFERENCE.sub("", command)
                command = command.replace(f"{words[0]} {words[1]} ", f"{words[0]} {delay:.3f} ", 1)
            lines.append(command)
            continue
        if words[0] in ("set_case_analysis", "set_load"):
            if kinds == {"ports"}:
                lines.append(command)
            continue
        if words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            narrowed = port_exception(command)
            if narrowed and words[0] == "set_max_delay" and "-ignore_clock_latency" in words and "-from" in words:
                bound = float(words[-1])
                narrowed = narrowed[:narrowed.rindex(" ")] + f" {bound - latest:.3f}"
            if narrowed and set(re.findall(r"\[get_clocks \{([^}]+)\}\]", narrowed)) <= kept_clocks:
                lines.append(narrowed)
            continue
        sys.exit(f"port_sdc: command not handled: {words[0]}")

    for (direction, clock, register_clock, master, ratio), ports in sorted(spans.items()):
        listed = " ".join(f"[get_ports {{{port}}}]" for port in sorted(ports))
        if direction == "input":
            span = f"-end -from [list {listed}] -to [get_clocks {{{master}}}]"
        else:
            span = f"-start -from [get_clocks {{{master}}}] -to [list {listed}]"
        relation = "reach only" if direction == "input" else "are launched only from"
        lines.append(f"# {len(ports)} {direction}s on {clock} {relation} {register_clock} registers: "
                     f"{ratio} cycles of {master}")
        lines.append(f"set_multicycle_path -setup {ratio} {span}")
        lines.append(f"set_multicycle_path -hold {ratio - 1} {span}")
        if direction == "input":
            for side in ("setup", "hold"):
                value = uncertainty.get((register_clock, "-" + side))
                if value is None:
                    sys.exit(f"port_sdc: no {side} uncertainty of {register_clock}")
                lines.append(f"set_clock_uncertainty -{side} {value} -from [get_clocks {{{clock}}}] "
                             f"-to [get_clocks {{{master}}}]")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
