import sys

import odb

# bumps of 16 um on a 40 um pitch for each rail, centred where an M9 strap
# crosses an M8 strap of its own rail; each bump feeds the M9 strap under it
# at points 2 um apart, since the strap is too thin for one point to stand
# for the pad
PITCH = 40.0
PAD = 16.0
STEP = 2.0

# the M8 straps of a rail stand closer than the bump pitch, so the rows have
# a choice of phase: keep them at least SEPARATION from the other rail's rows,
# then centre the array on the core
SEPARATION = 15.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
middle = (core.yMin() + core.yMax()) / 2 / dbu


def straps(net, layer):
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == layer:
                yield box


def separation(rows, others):
    if not others:
        return SEPARATION
    distance = min(abs((y - other + PITCH / 2) % PITCH - PITCH / 2) for y in rows for other in others)
    return min(distance, SEPARATION)


def bump_rows(centres, low, high, others):
    best = None
    for start in centres:
        if start - PAD / 2 < low or start - PAD / 2 >= low + PITCH:
            continue
        rows = []
        y = start
        while y + PAD / 2 <= high:
            if any(abs(y - centre) < 0.01 for centre in centres):
                rows.append(y)
            y += PITCH
        key = (len(rows), separation(rows, others), -abs((rows[0] + rows[-1]) / 2 - middle))
        if best is None or key > best[0]:
            best = (key, rows)
    return best[1] if best else []


others = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    centres = sorted({(box.yMin() + box.yMax()) / 2 / dbu for box in straps(net, "M8")})
    if not centres:
        sys.exit(f"bump sources: {name} has no M8 straps")
    points = []
    rows_used = set()
    for box in straps(net, "M9"):
        x = (box.xMin() + box.xMax()) / 2 / dbu
        low, high = box.yMin() / dbu, box.yMax() / dbu
        for centre in bump_rows(centres, low, high, others):
            rows_used.add(centre)
            for step in range(int(PAD / STEP) + 1):
                points.append((round(x, 3), round(centre - PAD / 2 + step * STEP, 3)))
    others = sorted(rows_used)
    entries = ", ".join(f'["M9", {x}, {y}]' for x, y in sorted(points))
    print(f"sources.{name} = [{entries}]")
