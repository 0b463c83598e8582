#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SLVT_LIMIT_PCT = 32.0
START_UTILIZATION_PCT = 52.0
# Rows are rounded up to whole rows when the outline is sized, so the start
# may sit a little under the target but never more than half a point off.
UTILIZATION_TOLERANCE_PCT = 0.5
OUTLINE_ASPECT = 2.0
ASPECT_TOLERANCE = 0.005

THRESHOLDS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


class CheckError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": "", "width": None, "height": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise CheckError("no MACRO read from the LEF files")
    return masters


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise CheckError(f"{path}: no UNITS line")
    units = float(match.group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise CheckError(f"{path}: no rectangular DIEAREA")
    die = [int(value) / units for value in match.groups()]
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((match.group(1), *(int(value) for value in match.groups()[1:])))
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    expected = int(match.group(1))
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: unparsed component statement: {statement.strip()[:80]}")
        components.append((words[1], words[2]))
    if len(components) != expected:
        raise CheckError(f"{path}: {len(components)} components read, header says {expected}")
    return {"units": units, "die": die, "rows": rows, "components": components}


def read_netlist_masters(path, masters):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) in masters:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise CheckError(f"{path}: no instance of a LEF master found")
    return counts


def master_area(masters, name):
    master = masters.get(name)
    if master is None:
        raise CheckError(f"master {name} is in no LEF file")
    if master["width"] is None:
        raise CheckError(f"master {name} has no SIZE")
    return master["width"] * master["height"]


def is_physical(masters, name):
    return masters[name]["class"].startswith(PHYSICAL_CLASSES)


def threshold(name):
    for suffix, label in THRESHOLDS:
        if name.endswith(suffix):
            return label
    return None


def cell_mix(layout, masters):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    physical = 0
    macros = 0
    for _, master in layout["components"]:
        if master not in masters:
            raise CheckError(f"master {master} is in no LEF file")
        if masters[master]["class"].startswith("BLOCK"):
            macros += 1
            continue
        if is_physical(masters, master):
            physical += 1
            continue
        label = threshold(master)
        if label is None:
            raise CheckError(f"standard cell {master} has no threshold suffix")
        counts[label] += 1
    return counts, physical, macros


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise CheckError("the floorplan has no ROW")
    heights = sorted({row[2] for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise CheckError("the floorplan has a single row, so its height is unknown")
    row_pitch = min(steps)
    left = min(row[1] for row in rows)
    right = max(row[1] + row[3] * max(row[5], 1) for row in rows)
    return left, heights[0], right, heights[-1] + row_pitch


def write_case(folder, width, height, slvt, rvt):
    lef = os.path.join(folder, "cells.lef")
    with open(lef, "w") as handle:
        for name, kind, size in (("BUFx2_ASAP7_75t_R", "CORE", 1.0), ("BUFx2_ASAP7_75t_SL", "CORE", 1.0),
                                 ("TAPCELL_ASAP7_75t_R", "CORE WELLTAP", 1.0), ("ram", "BLOCK", 10.0)):
            handle.write(f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {size} BY {size} ;\nEND {name}\n")
    cells = [("BUFx2_ASAP7_75t_SL", slvt), ("BUFx2_ASAP7_75t_R", rvt), ("TAPCELL_ASAP7_75t_R", 50)]
    components = [(f"u{index}_{master}", master) for master, count in cells for index in range(count)]
    components.append(("u_ram", "ram"))
    layout = os.path.join(folder, "case.def")
    with open(layout, "w") as handle:
        handle.write(f"UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {width * 1000} {height * 1000} ) ;\n")
        for row in range(height):
            handle.write(f"ROW ROW_{row} site 0 {row * 1000} N DO {width} BY 1 STEP 1000 0 ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master in components:
            handle.write(f" - {name} {master} + PLACED ( 0 0 ) N ;\n")
        handle.write("END COMPONENTS\n")
    netlist = os.path.join(folder, "case.v")
    with open(netlist, "w") as handle:
        handle.write("module top ();\n")
        for name, master in components:
            if not master.startswith("TAP"):
                handle.write(f" {master} {name} ();\n")
        handle.write("endmodule\n")
    return ["--def", layout, "--floorplan", layout, "--netlist", netlist, "--lef", lef]


def selftest():
    import subprocess
    import tempfile
    failures = 0
    cases = (("good", (40, 20, 10, 306), 0, ()),
             ("bad", (30, 30, 300, 300), 1, ("cells_slvt_share", "start_utilization", "outline_aspect")))
    for label, shape, want, keys in cases:
        with tempfile.TemporaryDirectory() as folder:
            command = [sys.executable, os.path.abspath(__file__)] + write_case(folder, *shape)
            result = subprocess.run(command, capture_output=True, text=True)
        seen = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MISS ")]
        if result.returncode != want or sorted(seen) != sorted(keys):
            print(f"selftest {label}: exit {result.returncode}, misses {seen}; expected exit {want}, misses {list(keys)}")
            print(result.stdout)
            failures += 1
        else:
            print(f"selftest {label}: exit {result.returncode} with misses {seen}, as expected")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", help="layout whose cell mix is judged (final DEF)")
    parser.add_argument("--floorplan", help="DEF written at the floorplan")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or glob, repeatable")
    parser.add_argument("--pending", help="append a row per miss to this file")
    args = parser.parse_args()

    figures = []
    misses = []
    try:
        lef_files = sorted({path for pattern in args.lef for path in glob.glob(os.path.expandvars(pattern))})
        if not lef_files:
            raise CheckError("no LEF file given or found")
        masters = read_lef(lef_files)
        if not (args.layout and args.floorplan and args.netlist):
            raise CheckError("--def, --floorplan and --netlist are all needed")

        # threshold mix
        layout = read_def(args.layout)
        counts, physical, macros = cell_mix(layout, masters)
        standard = sum(counts.values())
        if standard == 0:
            raise CheckError(f"{args.layout}: no standard cell")
        slvt_pct = 100.0 * counts["SLVT"] / standard
        print(f"NOTE counted {standard} standard cells of {args.layout}; left out {physical} tap, fill and decap cells and {macros} macros")
        for label in ("RVT", "LVT", "SLVT"):
            figures.append((f"cells_{label.lower()}", f"{counts[label]}"))
        figures.append(("slvt_share_pct", f"{slvt_pct:.2f}"))
        if slvt_pct > SLVT_LIMIT_PCT:
            misses.append(("cells_slvt_share", f"{slvt_pct:.1f}% of {standard} cells, limit {SLVT_LIMIT_PCT:.0f}%"))

        # starting utilization
        floorplan = read_def(args.floorplan)
        left, bottom, right, top = core_box(floorplan)
        units = floorplan["units"]
        core_area = (right - left) * (top - bottom) / units / units
        synthesized = read_netlist_masters(args.netlist, masters)
        cell_area = 0.0
        macro_area = 0.0
        for master, count in synthesized.items():
            area = master_area(masters, master) * count
            if masters[master]["class"].startswith("BLOCK"):
                macro_area += area
            else:
                cell_area += area
        start_pct = 100.0 * (cell_area + macro_area) / core_area
        placed_area = 0.0
        for _, master in floorplan["components"]:
            if not is_physical(masters, master):
                placed_area += master_area(masters, master)
        figures.append(("synth_cell_area_um2", f"{cell_area:.1f}"))
        figures.append(("synth_macro_area_um2", f"{macro_area:.1f}"))
        figures.append(("core_area_um2", f"{core_area:.1f}"))
        figures.append(("start_utilization_pct", f"{start_pct:.2f}"))
        figures.append(("floorplan_utilization_pct", f"{100.0 * placed_area / core_area:.2f}"))
        if abs(start_pct - START_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            misses.append(("start_utilization", f"{start_pct:.2f}%, target {START_UTILIZATION_PCT:.0f}% within {UTILIZATION_TOLERANCE_PCT}"))

        # outline
        x0, y0, x1, y1 = floorplan["die"]
        width = x1 - x0
        height = y1 - y0
        aspect = width / height
        figures.append(("die_width_um", f"{width:.3f}"))
        figures.append(("die_height_um", f"{height:.3f}"))
        figures.append(("die_aspect", f"{aspect:.4f}"))
        if abs(aspect - OUTLINE_ASPECT) > ASPECT_TOLERANCE * OUTLINE_ASPECT:
            misses.append(("outline_aspect", f"{width:.1f} x {height:.1f} um, aspect {aspect:.3f}, target 2:1 west-east"))
        final_die = layout["die"]
        if [round(v, 3) for v in final_die] != [round(v, 3) for v in floorplan["die"]]:
            misses.append(("outline_changed", f"final die {final_die} differs from the floorplan's {floorplan['die']}"))
    except (CheckError, OSError) as error:
        print(f"ERROR {error}")
        misses.append(("check_cells", f"did not run: {error}"))

    for name, value in figures:
        print(f"FIGURE {name} {value}")
    for key, text in misses:
        print(f"MISS {key}  {text}")
    if args.pending and misses:
        with open(args.pending, "a") as handle:
            for key, text in misses:
                handle.write(f"{key}  {text}\n")
    print("check_cells: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
