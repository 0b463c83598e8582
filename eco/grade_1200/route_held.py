"""Route only the ECO's touched nets, with every other net's wiring held.

Runs in a scratch OpenROAD session (openroad -python) on the DEF of the
edited layout, in which the touched nets have no wires. The detailed router
moves the wires of untouched neighbours when it meets them, whatever their
wire type, so every other routed net is made special here, its shapes
copied as special wires: the routers then treat them as fixed. The session
writes a DEF whose regular nets are the touched ones only; the stage splices
their wiring into the edited DEF (scripts/def_splice.py), so that every held
net keeps its wiring as it was, shape for shape.

Environment: HELD_DEF_IN (edited DEF), HELD_NETS (file, one touched net a
line), HELD_DEF_OUT, HELD_DRC (marker report), HELD_ANTENNA (antenna
report), HELD_GUIDES (global route guides of the layout session),
FLOW_HOME, HELD_THREADS.
"""

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_in = os.environ["HELD_DEF_IN"]
def_out = os.environ["HELD_DEF_OUT"]
drc_file = os.environ["HELD_DRC"]
threads = int(os.environ.get("HELD_THREADS", "4"))
with open(os.environ["HELD_NETS"]) as handle:
    touched = [line.strip() for line in handle if line.strip()]
if not touched:
    sys.exit("route_held: no touched nets given")

tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for vt in ("R", "L", "SL"):
    tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeram7_256x256", "fakeregfile_64x64"):
    tech.readLef(os.path.join(platform, "lef", f"{macro}.lef"))
design = Design(tech)
design.readDef(def_in)
block = design.getBlock()
db_tech = block.getDb().getTech()


def tcl(command):
    result = design.evalTclString(command)
    return result


# The path iterator gives a wire's segments and vias, but not the RECT
# patches of the DEF (minimum-area patches at pins), which are read from
# the DEF text of the NETS section.
rect_re = re.compile(
    r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    r"\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
with open(def_in) as handle:
    in_nets = False
    name = None
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
        for layer, x, y, dx1, dy1, dx2, dy2 in rect_re.findall(line):
            x, y = int(x), int(y)
            patches.setdefault(name, []).append(
                (layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
        if stripped.endswith(";"):
            name = None
if in_nets is False:
    sys.exit("route_held: no NETS section in " + def_in)

touched_set = set(touched)
for name in touched:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"route_held: no net {name}")
    if net.getWire() is not None:
        sys.exit(f"route_held: touched net {name} still has wires")

start = time.time()
held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched_set:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    def_name = net.getName()
    swire = odb.dbSWire_create(net, "ROUTED")
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    while path_itr.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    escaped = def_name.replace("[", "\\[").replace("]", "\\]")
    for layer_name, x1, y1, x2, y2 in patches.get(def_name, patches.get(escaped, [])):
        odb.dbSBox_create(swire, db_tech.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"route_held: {held} nets held as special wiring ({shapes} shapes) in "
      f"{time.time() - start:.0f} s; {len(touched)} nets to route")
regular = [net.getName() for net in block.getNets()
           if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
           and len(net.getITerms()) + len(net.getBTerms()) > 1]
unexpected = sorted(set(regular) - touched_set)
print(f"route_held: {len(regular)} regular nets with two or more pins, "
      f"{len(unexpected)} of them not in the touched list")
if unexpected:
    sys.exit("route_held: regular nets without wiring that are not touched: "
             + " ".join(unexpected[:20]))

tcl(f"set_thread_count {threads}")
tcl("set_routing_layers -signal M2-M7 -clock M5-M7")
# The guides come from the layout session's incremental global route, which
# sees every net's wiring as capacity taken; a global route here does not
# count the held special wiring on the lower layers and laid the enable net
# of the moved clock gate on M2 and M3.
tcl("read_guides " + os.environ["HELD_GUIDES"])
tcl(f"detailed_route -output_drc {drc_file} -verbose 1")
markers = int(tcl("detailed_route_num_drvs"))
print(f"route_held: detailed route markers {markers}")
antenna = tcl(f"check_antennas -report_file {os.environ['HELD_ANTENNA']}")
print(f"route_held: check_antennas returned '{antenna}'")
if antenna.strip() not in ("", "0"):
    sys.exit(f"route_held: antenna violations ({antenna})")
for name in touched:
    if block.findNet(name).getWire() is None:
        sys.exit(f"route_held: touched net {name} has no wires after routing")
design.writeDef(def_out)
if markers:
    sys.exit(f"route_held: {markers} markers")
