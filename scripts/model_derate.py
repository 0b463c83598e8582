#!/usr/bin/env python3
import argparse
import math
import re
import sys

DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+)\s*$", re.M)
GROUP = re.compile(r"timing\(\) \{.*?\n      \}\n", re.S)
DELAY = re.compile(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^)]*)")
CONSTRAINT = re.compile(r"((?:rise|fall)_constraint\(\w+\) \{\s*values\()([^)]*)")
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', re.S | re.M)
TEMPLATE = re.compile(r"lu_table_template\((\w+)\) \{(.*?)\}", re.S)
TABLE = re.compile(r"(cell_(?:rise|fall))\((\w+)\) \{\s*values\(([^)]*)\)")


def read_credit(path):
    """Setup and hold credit in ps of each port, taken down to 0.01 ps."""
    credit = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[1] not in ("input", "output"):
            sys.exit(f"model_derate: unparsed credit line: {line.strip()}")
        try:
            setup, hold = (math.floor(float(word) * 100.0) / 100.0 for word in words[2:])
        except ValueError:
            sys.exit(f"model_derate: unparsed credit line: {line.strip()}")
        if setup < 0.0 or hold < 0.0:
            sys.exit(f"model_derate: negative credit: {line.strip()}")
        credit[words[0].strip("{}")] = (words[1], setup, hold)
    return credit


def shift(body, table, amount):
    return table.sub(lambda found: found.group(1) + re.sub(
        r"-?[0-9.]+", lambda value: f"{float(value.group(0)) + amount:.2f}", found.group(2)), body)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_templates(text):
    """Index values of each table template, as (input transition, load)."""
    templates = {}
    for name, body in TEMPLATE.findall(text):
        variables = re.findall(r"variable_\d : (\w+);", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
        templates[name] = (variables, indices)
    return templates


def interpolate(axis, value):
    """The two grid points around value (or the last two beyond the ends) and the weight of the second."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((position for position, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


class Table:
    """A delay table on its template's grid, read and written row by row."""

    def __init__(self, found, templates, where):
        self.kind, self.template, values = found.groups()
        if self.template not in templates:
            sys.exit(f"model_derate: no template {self.template} for {where}")
        variables, indices = templates[self.template]
        if variables != ["input_net_transition", "total_output_net_capacitance"][:len(variables)]:
            sys.exit(f"model_derate: template {self.template} of {where} is not on slew and load: {variables}")
        self.rows = indices[0]
        self.columns = indices[1] if len(indices) > 1 else [0.0]
        self.values = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
        if len(self.values) != len(self.rows) or any(len(row) != len(self.columns) for row in self.values):
            sys.exit(f"model_derate: table {self.kind} of {where} does not fit template {self.template}")

    def at(self, row_value, column_value):
        first, second, row_weight = interpolate(self.rows, row_value)
        left, right, column_weight = interpolate(self.columns, column_value)

        def along(row):
            return row[left] + column_weight * (row[right] - row[left])

        return along(self.values[first]) + row_weight * (along(self.values[second]) - along(self.values[first]))

    def points(self):
        for row, row_value in enumerate(self.rows):
            for column, column_value in enumerate(self.columns):
                yield row, column, row_value, column_value

    def text(self, original):
        rows = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in self.values)
        return original[:original.index("values(") + len("values(")] + rows + ")"


HOLD_SHARE = 1.0


def meet(early, late):
    """Where the early arc lies above the late one, the value both take."""
    return early - min(HOLD_SHARE, (early - late) / 2.0)


def reconcile(early_body, late_body, templates, where):
    """Meet the credited early and late arcs of an output where they cross.

    A timer takes the larger of the two arcs for setup and the smaller for
    hold. Once the hold credit has raised the early arc and the setup credit
    lowered the late one, the early arc can lie above the late one (at the
    fast corner, where the clock path outside the shared part spreads less
    than the shared part). Both then meet at their mean, or where the
    overlap is more than twice HOLD_SHARE, HOLD_SHARE ps below the early arc:
    hold, which the top closes with delay at every copy, is then tighter than
    the block by at most HOLD_SHARE, setup by the rest of the overlap, and
    neither check is looser.
    """
    early_tables = {found.group(1): found for found in TABLE.finditer(early_body)}
    late_tables = {found.group(1): found for found in TABLE.finditer(late_body)}
    if set(early_tables) != set(late_tables) or not early_tables:
        sys.exit(f"model_derate: early and late arcs of {where} hold different tables")
    overlap = 0.0
    for kind in sorted(early_tables):
        early = Table(early_tables[kind], templates, where)
        late = Table(late_tables[kind], templates, where)
        early_met = [row[:] for row in early.values]
        late_met = [row[:] for row in late.values]
        for row, column, row_value, column_value in early.points():
            other = late.at(row_value, column_value)
            if early.values[row][column] > other:
                overlap = max(overlap, early.values[row][column] - other)
                early_met[row][column] = meet(early.values[row][column], other)
        for row, column, row_value, column_value in late.points():
            other = early.at(row_value, column_value)
            if late.values[row][column] < other:
                overlap = max(overlap, other - late.values[row][column])
                late_met[row][column] = meet(other, late.values[row][column])
        early.values, late.values = early_met, late_met
        early_body = early_body.replace(early_tables[kind].group(0), early.text(early_tables[kind].group(0)), 1)
        late_body = late_body.replace(late_tables[kind].group(0), late.text(late_tables[kind].group(0)), 1)
    return early_body, late_body, overlap


def apply_credit(text, credit, model):
    """The block's shared clock path credit, in the ports' constraints and clock-to-output arcs.

    An input's setup and hold constraints both fall by its credit. An output's
    late clock-to-output arcs fall by the setup credit and its early arcs (those
    with an sdf_cond) rise by the hold credit.
    """
    credited = {}
    templates = read_templates(text)
    overlaps = {}

    def port(found):
        name = found.group(1)
        if name not in credit:
            return found.group(0)
        direction, setup, hold = credit[name]
        related = set()
        count = 0

        def group(timing):
            nonlocal count
            body = timing.group(0)
            kind = re.search(r"timing_type : (\w+)", body).group(1)
            if direction == "input" and kind.startswith(("setup_", "hold_")):
                body = shift(body, CONSTRAINT, -(setup if kind.startswith("setup_") else hold))
            elif direction == "output" and kind in ("rising_edge", "falling_edge"):
                body = shift(body, DELAY, hold if "sdf_cond" in body else -setup)
            else:
                sys.exit(f"model_derate: {kind} arc on credited {direction} {name} in {model}")
            related.add(re.search(r'related_pin : "([^"]+)"', body).group(1))
            count += 1
            return body

        body = GROUP.sub(group, found.group(0))
        if not count or len(related) != 1:
            sys.exit(f"model_derate: credited port {name} has {count} arcs on {len(related)} clock pins in {model}")
        if direction == "output":
            arcs = [timing.group(0) for timing in GROUP.finditer(body)]
            early = [arc for arc in arcs if "sdf_cond" in arc]
            late = [arc for arc in arcs if "sdf_cond" not in arc]
            if len(early) != 1 or len(late) != 1:
                sys.exit(f"model_derate: credited output {name} has no one early and one late arc in {model}")
            met_early, met_late, overlaps[name] = reconcile(early[0], late[0], templates, f"{name} in {model}")
            body = body.replace(early[0], met_early, 1).replace(late[0], met_late, 1)
        credited[name] = count
        return body

    text = PIN.sub(port, text)
    missing = sorted(set(credit) - set(credited))
    if missing:
        sys.exit(f"model_derate: credited ports not in {model}: {' '.join(missing[:5])}")
    print(f"model_derate: {sum(credited.values())} arcs of {len(credited)} ports of {model} take the shared clock path credit")
    crossed = {name: overlap for name, overlap in overlaps.items() if overlap > 0.0}
    if crossed:
        worst = max(crossed, key=crossed.get)
        print(f"model_derate: the credited early and late arcs of {len(crossed)} outputs cross and meet, "
              f"by at most {crossed[worst]:.2f} ps ({worst})")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("block_sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--hold-guard", type=float, default=0.0,
                        help="ps added to every hold constraint of the model")
    parser.add_argument("--credit", help="shared clock path credit of each port, from the block session")
    args = parser.parse_args()

    derates = dict(DERATE.findall(open(args.block_sdc).read()))
    if set(derates) != {"early", "late"}:
        sys.exit(f"model_derate: no early and late derate in {args.block_sdc}")
    early = float(derates["early"])
    late = float(derates["late"])

    text = open(args.model).read()
    if not text.startswith("/*"):
        sys.exit(f"model_derate: {args.model} does not begin with a comment line")

    # The writer leaves the derates out of the clock-to-output arcs, though it
    # keeps them in the setup and hold checks: their early groups (those with
    # an sdf_cond) get the early derate and the others the late one.
    scaled = 0

    def derate(group):
        nonlocal scaled
        body = group.group(0)
        kind = re.search(r"timing_type : (\w+)", body)
        if not kind or kind.group(1) not in ("rising_edge", "falling_edge", "combinational"):
            return body
        factor = early if "sdf_cond" in body else late
        scaled += 1
        return DELAY.sub(lambda table: table.group(1) + re.sub(
            r"-?[0-9.]+", lambda value: f"{float(value.group(0)) * factor:.2f}", table.group(2)), body)

    text = GROUP.sub(derate, text)
    if not scaled:
        sys.exit(f"model_derate: no clock-to-output arc in {args.model}")

    # The models read the hold of the input ports up to 0.22 ps looser than
    # the block does (wb_in at FF, +0.218 ps on run R2-F and +0.222 ps on
    # R2-J; m_axi_in +0.13 ps), against the model check's 0.2 ps. The cause
    # was not separated; the size matches the early net derate of the wire
    # from a pin to its input buffer, which the check arcs may leave out.
    # Each hold constraint therefore carries a guard, which makes the model
    # tighter than the block, never looser.
    guarded = 0

    def guard(group):
        nonlocal guarded
        body = group.group(0)
        kind = re.search(r"timing_type : (\w+)", body)
        if not kind or kind.group(1) not in ("hold_rising", "hold_falling"):
            return body
        guarded += 1
        return CONSTRAINT.sub(lambda table: table.group(1) + re.sub(
            r"-?[0-9.]+", lambda value: f"{float(value.group(0)) + args.hold_guard:.2f}", table.group(2)), body)

    if args.credit:
        text = apply_credit(text, read_credit(args.credit), args.model)

    if args.hold_guard:
        # the scan_shift models hold no hold constraint (shift times none
        # at the ports)
        text = GROUP.sub(guard, text)
        print(f"model_derate: {guarded} hold constraint groups of {args.model} guarded by {args.hold_guard} ps")
    first_line_end = text.index("\n")
    with open(args.output, "w") as handle:
        handle.write(f"/* {args.header} */" + text[first_line_end:])


if __name__ == "__main__":
    main()
