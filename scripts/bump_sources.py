import sys

import odb

# bumps of 16 um on a 40 um pitch for each rail, centred where an M9 strap
# crosses an M8 strap of its own rail; each bump feeds the M9 strap under it
# at points 2 um apart, since the strap is too thin for one point to stand
# for the pad
PITCH = 40.0
PAD = 16.0
STEP = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def straps(net, layer):
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                yield box


for name in ("VDD", "VSS"):
    net = block.findNet(name)
    rows = sorted({(box.yMin() + box.yMax()) / 2 / dbu for box in straps(net, "M8")})
    if not rows:
        sys.exit(f"bump sources: {name} has no M8 straps")
    points = []
    for box in straps(net, "M9"):
        x = (box.xMin() + box.xMax()) / 2 / dbu
        low, high = box.yMin() / dbu, box.yMax() / dbu
        centre = next(y for y in rows if y - PAD / 2 >= low)
        while centre + PAD / 2 <= high:
            for step in range(int(PAD / STEP) + 1):
                points.append((round(x, 3), round(centre - PAD / 2 + step * STEP, 3)))
            centre += PITCH
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in sorted(points))
    print(f"sources.{name} = [{entries}]")
