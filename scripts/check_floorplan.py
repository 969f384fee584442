import os
import re
import sys

import odb

TARGETS = {
    "gf_chan": {"utilization": 58.0, "aspect": 2.0, "top_layer": "M6",
                "chains": {0: "core", 1: "core", 2: "lane0", 3: "lane1"}},
    "gf_rx": {"utilization": 52.0, "aspect": 0.5, "top_layer": "M7",
              "chains": {16: "core", 17: "core", 18: "cfg"}},
}
UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.05
PARTITION_CHANNEL = 12.0
PIN_CHANNEL = 8.0
LANE_STRIP = 6.0
STANDING = {"R0", "MY", "MX", "R180"}

results = []
selected = []


def check(name, passed, detail=""):
    if selected and not any(word in name for word in selected):
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def layer_number(db, name):
    return db.getTech().findLayer(name).getRoutingLevel()


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def check_outline(level, config, synth_block, block):
    target = TARGETS[level]
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = sum(area(synth_block, inst) for inst in synth_block.getInsts())
    utilization = 100.0 * cells / core_area
    check("starting utilization", abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
          f"{utilization:.1f}% of the core, target {target['utilization']:.0f}%")

    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    check("aspect ratio", abs(aspect / target["aspect"] - 1.0) <= ASPECT_TOLERANCE,
          f"height/width {aspect:.3f}, target {target['aspect']}")

    check("flow routing layers", config.get("MAX_ROUTING_LAYER") == target["top_layer"],
          f"MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}, target {target['top_layer']}")
    # the partition's outline is fixed, and GF_START_UTILIZATION names the
    # utilization that it was derived at; the top sizes from CORE_UTILIZATION
    key = "GF_START_UTILIZATION" if "GF_START_UTILIZATION" in config else "CORE_UTILIZATION"
    wanted = float(config.get(key, "nan"))
    check("flow utilization", wanted == target["utilization"], f"{key} {wanted}")


def check_pin_layers(level, db, block):
    top = layer_number(db, TARGETS[level]["top_layer"])
    high = [b.getName() for b in signal_bterms(block)
            for pin in b.getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > top]
    check("signal pins within the routing layers", not high, " ".join(high[:5]))


def check_chan_pins(block):
    width = um(block, block.getDieArea().dx())
    wrong = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = pin_side(block, bterm)
        x = um(block, bterm.getBBox().xCenter())
        if name.startswith("lane0_"):
            ok = side == "south" and x < width / 2
        elif name.startswith("lane1_"):
            ok = side == "south" and x >= width / 2
        else:
            ok = side == "north"
        if not ok:
            wrong.append(f"{name} ({side})")
    check("pin sides", not wrong, " ".join(wrong[:5]))

    supply = {box.getTechLayer().getName()
              for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")
              for pin in b.getBPins() for box in pin.getBoxes()}
    check("supply pins on M6 straps", supply == {"M6"}, " ".join(sorted(supply)))


def instances_of(block, master):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


def check_rx_floorplan(db, block):
    core = block.getCoreArea()
    partitions = instances_of(block, "gf_chan")
    correlation = instances_of(block, "fakeram_256x64")
    accumulators = instances_of(block, "fakeram_256x128")
    macros = partitions + correlation + accumulators
    check("macro count", len(partitions) == 4 and 4 <= len(correlation) <= 12 and len(accumulators) == 6,
          f"{len(partitions)} partitions, {len(correlation)} + {len(accumulators)} SRAMs")

    grid = db.getTech().getManufacturingGrid() or 1
    loose = [m.getName() for m in macros
             if m.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")
             or m.getLocation()[0] % grid or m.getLocation()[1] % grid]
    check("macros fixed on the manufacturing grid", not loose, " ".join(loose[:3]))

    lying = [m.getName() for m in macros if m.getOrient() not in STANDING]
    check("macros stand", not lying, " ".join(lying[:3]))

    names = [p.getName() for p in partitions]
    strip = LANE_STRIP * block.getDbUnitsPerMicron()
    south = all(abs(p.getBBox().yMin() - core.yMin() - strip) <= block.getDbUnitsPerMicron() for p in partitions)
    gaps = [um(block, b.getBBox().xMin() - a.getBBox().xMax()) for a, b in zip(partitions, partitions[1:])]
    check("partitions R0 above the lane strip along the south edge in order",
          south and all(p.getOrient() == "R0" for p in partitions)
          and names == sorted(names, key=lambda n: int(re.sub(r"\D", "", n) or 0)), " ".join(names))
    check("partition channels", all(abs(g - PARTITION_CHANNEL) <= 0.1 for g in gaps),
          " ".join(f"{g:.2f}" for g in gaps))

    west_edge = partitions[0].getBBox().xMin()
    east_edge = partitions[-1].getBBox().xMax()
    wrong = []
    for inst in accumulators:
        box = inst.getBBox()
        if "even" in inst.getName():
            if not (inst.getOrient() == "MY" and box.xMax() <= west_edge):
                wrong.append(inst.getName())
        elif not (inst.getOrient() == "R0" and box.xMin() >= east_edge):
            wrong.append(inst.getName())
    check("accumulator SRAMs beside u_chan0 and u_chan3, pins toward them", not wrong, " ".join(wrong[:3]))

    row = {inst.getBBox().yMax() for inst in correlation}
    orients = [inst.getOrient() for inst in correlation]
    check("correlation SRAMs in one row at the north edge",
          len(row) == 1 and core.yMax() - max(row) <= 2 * block.getDbUnitsPerMicron(), "")
    check("correlation SRAMs back to back (R0, MY)",
          orients == ["R0", "MY"] * (len(correlation) // 2) + ["R0"] * (len(correlation) % 2),
          " ".join(orients))

    soft = [b.getBBox() for b in block.getBlockages() if b.isSoft()]
    missing = []
    for inst in correlation + accumulators:
        box = inst.getBBox()
        if inst.getOrient() == "MY":
            edge = box.xMax()
            covered = any(abs(s.xMin() - edge) <= 10 and um(block, s.getDX()) >= PIN_CHANNEL - 0.01 for s in soft)
        else:
            edge = box.xMin()
            covered = any(abs(s.xMax() - edge) <= 10 and um(block, s.getDX()) >= PIN_CHANNEL - 0.01 for s in soft)
        if not covered:
            missing.append(inst.getName())
    check("keep-outs on the SRAM pin channels", not missing, " ".join(missing[:3]))

    boxes = [m.getBBox() for m in macros]
    overlaps = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in boxes:
            if box.xMin() < macro.xMax() and box.xMax() > macro.xMin() and \
               box.yMin() < macro.yMax() and box.yMax() > macro.yMin():
                overlaps += 1
                break
    check("no cell over a macro", overlaps == 0, f"{overlaps} cells")

    m7 = db.getTech().findLayer("M7")
    die = block.getDieArea()
    blocked = sum(o.getBBox().getDX() * o.getBBox().getDY() for o in block.getObstructions()
                  if o.getBBox().getTechLayer() == m7)
    share = blocked / (die.dx() * die.dy())
    check("a third of M7 kept free", abs(share - 1 / 3) <= 0.03, f"{100 * share:.1f}% obstructed")

    width = um(block, die.dx())
    wrong = []
    partition_pins = {}
    for index, inst in enumerate(partitions):
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            match = re.match(r"lane([01])_(.*)", name)
            if match:
                port = f"lane{2 * index + int(match.group(1))}_{match.group(2)}"
                partition_pins[port] = um(block, iterm.getBBox().xCenter())
    for bterm in signal_bterms(block):
        name = bterm.getName()
        side = pin_side(block, bterm)
        x = um(block, bterm.getBBox().xCenter())
        if name.startswith("lane"):
            ok = side == "south" and abs(x - partition_pins.get(name, -1e9)) <= 0.5
        elif name.startswith("dec_"):
            ok = side == "north"
        else:
            ok = side == "west"
        if not ok:
            wrong.append(f"{name} ({side}, x {x:.1f})")
    check("pin sides", not wrong, " ".join(wrong[:5]))


def clock_root(inst):
    # walk back from the clock pin through buffers, inverters and clock gates
    # to the clock mux or the port that heads the tree
    iterm = inst.findITerm("CLK")
    for _ in range(100):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        name = driver.getName()
        if "clock_mux/" in name:
            return name.rsplit("/", 1)[0]
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            iterm = driver.findITerm("CLK")
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            iterm = driver.findITerm("A")
        else:
            return name
    return None


def follow(net, stop):
    # loads of a scan net, through buffers and inverters that repair added
    seen = []
    queue = [net]
    while queue:
        current = queue.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                seen.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if stop(iterm):
                seen.append(iterm)
            elif master.startswith(("BUF", "INV")) and iterm.getMTerm().getName() == "A":
                queue.append(inst.findITerm("Y").getNet())
            elif master.startswith("DLL") and iterm.getMTerm().getName() == "D":
                queue.append(inst.findITerm("Q").getNet())
    return seen


def head_latches(net):
    # latches between a scan_in port and the first flop of its chain
    latches = []
    for _ in range(100):
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
        if len(loads) != 1:
            break
        inst = loads[0].getInst()
        master = inst.getMaster().getName()
        pin = loads[0].getMTerm().getName()
        if master.startswith(("DLL", "DHL")) and pin == "D":
            latches.append(inst)
            net = inst.findITerm("Q").getNet()
        elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
            net = inst.findITerm("Y").getNet()
        else:
            break
    return latches


def cell_function(name):
    """The kit's cell name without its drive strength and threshold flavor:
    repair may resize a lockup latch (DLLx2_ASAP7_75t_R for DLLx1_ASAP7_75t_L
    after one placement), and it stays the same latch."""
    match = re.match(r"([A-Za-z0-9]+?)x[0-9p]+_ASAP7_75t_[A-Z]+$", name)
    return match.group(1) if match else name


def check_chains(level, config, block):
    plan = config.get("SCAN_CHAINS", "").split()
    planned = {int(plan[i]): plan[i + 1] for i in range(0, len(plan), 2)}
    target = TARGETS[level]["chains"]
    check("flow scan chain plan", sorted(planned) == sorted(target), config.get("SCAN_CHAINS", ""))

    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    chained = set()
    is_si = lambda iterm: iterm.getMTerm().getName() == "SI"
    for chain in sorted(target):
        port = block.findBTerm(f"scan_in[{chain}]")
        members = []
        net = port.getNet() if port else None
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            loads = follow(net, is_si)
            flops = [load for load in loads if isinstance(load, odb.dbITerm)]
            outs = [load for load in loads if isinstance(load, odb.dbBTerm)]
            if outs and outs[0].getName() == f"scan_out[{chain}]":
                ended = True
                break
            if len(flops) != 1:
                break
            inst = flops[0].getInst()
            members.append(inst)
            net = inst.findITerm("QN").getNet()
        chained.update(inst.getName() for inst in members)
        roots = {clock_root(inst) for inst in members}
        check(f"chain {chain} runs from scan_in to scan_out", ended and members,
              f"{len(members)} flops")
        check(f"chain {chain} stays on one clock tree", len(roots) == 1, " ".join(str(r) for r in sorted(roots, key=str)))
        check(f"chain {chain} does not end on a synchronizer's first stage",
              bool(members) and "stage1_q" not in members[-1].getName(),
              members[-1].getName() if members else "")
        if config.get("SCAN_LOCKUP_LATCH"):
            latches = head_latches(port.getNet() if port else None)
            found = [f"{inst.getName()} ({inst.getMaster().getName()} on {clock_root(inst)})" for inst in latches]
            check(f"chain {chain} enters through a lockup latch on scan_clk",
                  len(latches) == 1 and cell_function(latches[0].getMaster().getName())
                  == cell_function(config["SCAN_LOCKUP_LATCH"])
                  and clock_root(latches[0]) == "scan_clk", " ".join(found) or "none")
    loose = scan_flops - chained
    check("every scan flop on a chain", not loose, f"{len(loose)} flops off the chains")


def main():
    level, config_path, synth_path, placed_path = sys.argv[1:5]
    selected.extend(sys.argv[5:])
    config = settings(config_path)
    _, synth_block = load(synth_path)
    db, block = load(placed_path)

    check_outline(level, config, synth_block, block)
    check_pin_layers(level, db, block)
    if level == "gf_chan":
        check_chan_pins(block)
    else:
        check_rx_floorplan(db, block)
    check_chains(level, config, block)

    if not results:
        check(f"checks named {' or '.join(selected)}", False, "none found")
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


main()
