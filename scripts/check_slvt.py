import os
import sys

import odb

LIMIT = 25.0
PARTITION = "gf_chan"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    cells = slvt = excluded = 0
    partitions = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            partitions += name == PARTITION
            continue
        if name.startswith(PHYSICAL_ONLY):
            excluded += 1
            continue
        cells += 1
        slvt += name.endswith("_SL")
    if cells == 0:
        raise RuntimeError(f"{path} holds no standard cells")
    return {"cells": cells, "slvt": slvt, "excluded": excluded, "partitions": partitions}


def row(name, cells, slvt):
    share = 100.0 * slvt / cells
    passed = share <= LIMIT
    print(f"{name:10} {cells:8d} {slvt:8d} {share:7.1f}% {LIMIT:6.0f}%  {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    if len(sys.argv) != 3:
        print("usage: check_slvt.py TOP_ODB PARTITION_ODB")
        return 1
    try:
        top = count(sys.argv[1])
        partition = count(sys.argv[2])
    except RuntimeError as error:
        print(f"FAIL slvt share: {error}")
        return 1
    if top["partitions"] != 4:
        print(f"FAIL slvt share: the top holds {top['partitions']} {PARTITION} instances, expected 4")
        return 1

    print(f"{'level':10} {'cells':>8} {'SLVT':>8} {'share':>8} {'limit':>7}")
    chip_cells = top["cells"] + 4 * partition["cells"]
    chip_slvt = top["slvt"] + 4 * partition["slvt"]
    results = [
        row(PARTITION, partition["cells"], partition["slvt"]),
        row("gf_rx", top["cells"], top["slvt"]),
        row("chip", chip_cells, chip_slvt),
    ]
    print(f"left out as physical-only (TAPCELL, FILLER, DECAP): {partition['excluded']} in {PARTITION}, "
          f"{top['excluded']} in gf_rx")
    passed = all(results)
    print(f"slvt share: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


status = main()
sys.stdout.flush()
os._exit(status)
