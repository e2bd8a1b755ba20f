# A1 ROUTE OF THE CHANGED NETS
# Runs inside OpenROAD (openroad -python). A scratch session reads the edited A1 layout from DEF, holds every net
# that the ECO did not touch as a special net (its wires become special wires, which neither router moves), and
# routes the touched nets alone. Only the touched nets' wiring leaves this session: eco/a1_splice.py puts it into
# the edited DEF. Routing the ECO in the full database let the detailed router rip up and reroute untouched
# neighbours: on the routed A0 of run route_next it went from 15,196 to 275 violations in 14 passes over two
# hours, and its 15th pass ran single-threaded for 30 minutes in the west column (run a1_route_next).
#
# Environment: A1_EDIT_DEF (in), A1_TOUCHED (in, one net name a line, as the DEF writes them), A1_ROUTED_DEF (out),
# A1_RELEASE_IN (in, untouched nets to route again with the touched ones), A1_RELEASE_OUT (out, held signal nets
# that the markers name), A1_ITERATIONS (passes of the detailed route),
# A1_REPORTS_DIR, TECH_LEF, STDCELL_LEF, MACRO_LEFS, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLOCK_ROUTING_LAYER,
# ROUTING_ADJUSTMENT, DROUTE_END_ITER, ANTENNA_MARGIN_PCT, A1_ANTENNA_ROUNDS, NUM_THREADS.
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
reports = env["A1_REPORTS_DIR"]
os.makedirs(reports, exist_ok=True)


def tcl(command):
    design.evalTclString(command)


def fail(message):
    print(f"ERROR a1_route: {message}")
    sys.exit(1)


tech = Tech()
tech.readLef(env["TECH_LEF"])
tech.readLef(env["STDCELL_LEF"])
for lef in env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
# The -threads option of the command line does not reach a Python session's routers.
tcl_threads = int(env["NUM_THREADS"])
design.evalTclString(f"set_thread_count {tcl_threads}")
design.readDef(env["A1_EDIT_DEF"])
block = design.getBlock()

with open(env["A1_TOUCHED"]) as channel:
    touched = {line.strip() for line in channel if line.strip()}
# Untouched nets that an earlier round's markers named are routed again with the touched nets (eco/a1_route.sh).
with open(env["A1_RELEASE_IN"]) as channel:
    release_in = {line.strip() for line in channel if line.strip()} - touched
names = {net.getName() for net in block.getNets()}
missing = sorted((touched | release_in) - names)
if missing:
    fail(f"{len(missing)} touched nets are not in the DEF, first {missing[:5]}")

# HELD NETS
# Each shape of an untouched net's wire, segments, patches and vias alike, becomes a special wire shape at the same
# place. The path iterator gives each segment with its end extensions and each via at its origin.
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in touched:
        if wire is not None and net.getName() in touched:
            fail(f"touched net {net.getName()} still has a wire")
        continue
    if wire is None:
        continue
    if net.getName() in release_in:
        odb.dbWire_destroy(wire)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                x, y = shape.point.x(), shape.point.y()
                if item.getTechVia() is not None:
                    odb.dbSBox_create(swire, item.getTechVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, item.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1
print(f"a1_route: {held} nets held as special wires ({shapes} shapes), {len(touched)} touched and "
      f"{len(release_in)} released nets to route")
touched |= release_in

# MACRO EDGES
# As in the A0 ECO stage, Metal4 is held off the macro outlines while routing, since the router otherwise drops
# from Metal5 onto Metal4 inside a bank's pin edge, onto its VSS! and VDD! pins. Obstructions stay in this session.
metal4 = tech.getDB().getTech().findLayer("Metal4")
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        box = inst.getBBox()
        odb.dbObstruction_create(block, metal4, box.xMin(), box.yMin(), box.xMax(), box.yMax())

# ROUTE
tcl(f"set_routing_layers -signal {env['MIN_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']} "
    f"-clock {env['MIN_CLOCK_ROUTING_LAYER']}-{env['MAX_ROUTING_LAYER']}")
adjustments = env["ROUTING_ADJUSTMENT"].split()
for layer, adjustment in zip(adjustments[0::2], adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
drc_report = os.path.join(reports, "a1_drc.rpt")
tcl(f"global_route -congestion_report_file {os.path.join(reports, 'a1_congestion.rpt')}")


def detailed_route(iterations=None):
    iterations = iterations or env["DROUTE_END_ITER"]
    if os.path.exists(drc_report):
        os.remove(drc_report)
    tcl(f"detailed_route -droute_end_iter {iterations} -output_drc {drc_report} -verbose 1")


def antenna_nets():
    report = os.path.join(reports, "a1_antennas.txt")
    tcl(f"check_antennas -report_file {report}")
    nets = set()
    if os.path.exists(report):
        with open(report) as channel:
            for line in channel:
                found = re.match(r"^\s*Net:?\s+(\S+)", line)
                if found:
                    nets.add(found.group(1))
    return sorted(nets)


def jumper_nets():
    return sum(1 for net in block.getNets() if net.hasJumpers())


# A1_ITERATIONS passes: eco/a1_route.sh gives the first round few, since the markers only serve to name the held
# nets to release. On route_next, with every other net held, 30 passes went from 4,216 to 230 markers in 34
# minutes, 195 of them between a touched net and a held one in the west column (run a1_held_next).
detailed_route(env["A1_ITERATIONS"])


def marker_nets():
    """Markers of the last detailed route, and the nets that they name."""
    markers = []
    if os.path.exists(drc_report):
        with open(drc_report) as channel:
            for line in channel:
                if line.strip().startswith("violation type:"):
                    markers.append(set())
                elif line.strip().startswith("srcs:") and markers:
                    markers[-1].update(word[4:] for word in line.split() if word.startswith("net:"))
    return markers


# Held signal nets named in the markers, for the next round to release. Supply and clock nets stay held.
held_signal = {net.getName() for net in block.getNets() if net.isSpecial() and net.getSigType() == "SIGNAL"}
named = set()
for names in marker_nets():
    named.update(name for name in names if name in held_signal)
with open(env["A1_RELEASE_OUT"], "w") as channel:
    channel.writelines(f"{name}\n" for name in sorted(named))
print(f"a1_route: {len(named)} held signal nets named in the markers")

# Metal only, so antenna repair may insert jumpers but no diode. It works on global routes and reads the detailed
# wires, so each round with new jumpers is followed by another detailed route of the changed nets.
# Only once the route is clean: a round with markers is routed again.
violations = antenna_nets()
for round_number in range(int(env["A1_ANTENNA_ROUNDS"])):
    if not violations or marker_nets():
        break
    print(f"a1_route: antenna round {round_number}, nets over the limit: {', '.join(violations)}")
    jumpers = jumper_nets()
    tcl(f"repair_antennas -jumper_only -iterations 1 -ratio_margin {env['ANTENNA_MARGIN_PCT']}")
    if jumper_nets() == jumpers:
        print("a1_route: antenna repair inserted no jumper")
        break
    detailed_route()
    violations = antenna_nets()
with open(os.path.join(reports, "a1_antenna_nets.txt"), "w") as channel:
    channel.writelines(f"{name}\n" for name in violations)
print(f"a1_route: {len(violations)} routed nets over the antenna limit")

markers = 0
if os.path.exists(drc_report):
    with open(drc_report) as channel:
        markers = sum(1 for line in channel if line.strip().startswith("violation type:"))
print(f"a1_route: {markers} routing violations after detailed routing")

unrouted = sorted(name for name in touched if block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    fail(f"{len(unrouted)} touched nets have no wire, first {unrouted[:5]}")
odb.write_def(block, env["A1_ROUTED_DEF"])
