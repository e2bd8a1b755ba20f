# A1 CLEANUP WINDOW
# Runs inside OpenROAD (openroad -python). Lists the signal nets (clock and supply nets left out) whose wires come
# within A1_CLEANUP_HALO_UM of a marker that the scratch routes left (reports/a1_drc_round*.rpt), on any routing
# layer, so that eco/a1_cleanup.tcl routes them again with the nets that the markers name. A global route of the
# marker nets alone over the A1 database found 44 gcells over capacity in the west column (run a1_cleanup_try):
# the nets already there must make room, not only the ones that the markers name.
#
# Environment: A1_ROUTE_DB (in), A1_REPORTS_DIR (marker reports in), A1_CLEANUP_HALO_UM, A1_CLEANUP_NETS (out).
import glob
import os
import re

import odb
from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["A1_ROUTE_DB"])
block = design.getBlock()
halo = int(round(float(env["A1_CLEANUP_HALO_UM"]) * block.getDbUnitsPerMicron()))
boxes = []
for path in sorted(glob.glob(os.path.join(env["A1_REPORTS_DIR"], "a1_drc_round*.rpt"))):
    with open(path) as channel:
        for found in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", channel.read()):
            x1, y1, x2, y2 = (int(round(float(value) * block.getDbUnitsPerMicron())) for value in found.groups())
            boxes.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
chosen = []
if boxes:
    # A coarse grid of the boxes, so that each shape looks at the few boxes near it
    step = 20 * block.getDbUnitsPerMicron()
    grid = {}
    for box in boxes:
        for gx in range(box[0] // step, box[2] // step + 1):
            for gy in range(box[1] // step, box[3] // step + 1):
                grid.setdefault((gx, gy), []).append(box)
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None or net.getSigType() != "SIGNAL":
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        near = False
        while not near and paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                x1, y1, x2, y2 = item.xMin(), item.yMin(), item.xMax(), item.yMax()
                cells = {(gx, gy) for gx in (x1 // step, x2 // step) for gy in (y1 // step, y2 // step)}
                if any(x1 <= b[2] and x2 >= b[0] and y1 <= b[3] and y2 >= b[1]
                       for cell in cells for b in grid.get(cell, [])):
                    near = True
                    break
        if near:
            chosen.append(net.getName())
with open(env["A1_CLEANUP_NETS"], "w") as channel:
    channel.writelines(f"{name}\n" for name in sorted(chosen))
print(f"a1_window: {len(boxes)} markers, {len(chosen)} signal nets within {env['A1_CLEANUP_HALO_UM']} um of one")
