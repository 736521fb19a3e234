# Floorplan and scan check

import fnmatch
import os
import re
import sys

import odb

# Floorplan and scan targets of each level
# Pin sides give the die edge of each port group, with the layer that the
# group must use where the specification names one.
TARGETS = {
    "lsu_bank": {
        "utilization_pct": 48.0,
        "top_layer": "M6",
        "macro_orients": {"R0", "MY"},
        "pin_sides": [("*", "bottom", None)],
    },
    "kowhai_lsu": {
        "utilization_pct": None,
        "top_layer": "M7",
        "macro_orients": {"R0", "MY"},
        "block_orients": {"top": "R0", "bottom": "MX"},
        "block_gap_um": 8.0,
        "pin_sides": [
            ("slot_*", "top", "M7"),
            ("load_*", "top", "M7"),
            ("freeze", "top", "M7"),
            ("clk", "top", "M7"),
            ("rst_n", "top", "M7"),
            ("axi_*", "bottom", "M7"),
            ("ring_*", "left", None),
            ("scan_*", "right", None),
            ("test_mode", "right", None),
        ],
    },
}

results = []


def report(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(path):
    """Read the 'set name value' lines of a settings file."""
    settings = {}
    pending = ""
    with open(path) as settings_file:
        for line in settings_file:
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            pending += line
            if pending.count("{") > pending.count("}"):
                continue
            words = tcl_words(pending)
            pending = ""
            if len(words) == 3 and words[0] == "set":
                settings[words[1]] = words[2]
    return settings


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


def main():
    level, database, settings_path = sys.argv[1:4]
    target = TARGETS[level]
    settings = read_settings(settings_path)
    print(f"Checking {level} in {database} with {settings_path}", flush=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    top_layer = layer_number(target["top_layer"])
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

    # Utilization of cells, taps and macros over the core
    core_area = core.dx() * core.dy()
    used_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * used_area / core_area
    limit = target["utilization_pct"]
    if limit is None:
        print(f"NOTE utilization: {utilization:.1f}% with the banks, no target at this level")
    else:
        report(utilization <= limit, "utilization", f"{utilization:.1f}% against {limit:.0f}%")

    # Routing layers of the flow and of the database
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(name) for name in settings[key].split("-"))
        report(1 <= low <= high == top_layer, f"settings {key}",
               f"{settings[key]} against M1-{target['top_layer']}")
    stored = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    report(1 <= stored[0] <= stored[1] == top_layer, "database routing layers",
           f"M{stored[0]}-M{stored[1]} against M1-{target['top_layer']}")

    # Macro orientation and keep-outs
    halo_um = float(settings["macro_halo"])
    srams = [inst for inst in macros if not inst.getName().startswith("u_bank")]
    for inst in macros:
        master_name = inst.getMaster().getName()
        orient = inst.getOrient()
        if inst in srams:
            report(orient in target["macro_orients"], f"orientation {inst.getName()}",
                   f"{master_name} {orient}")
        halo = inst.getHalo()
        sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
        report(min(sides) >= round(halo_um * dbu), f"keep-out {inst.getName()}",
               f"{min(sides) / dbu:.2f} um against {halo_um:.2f} um")
    intruders = 0
    for inst in macros:
        box = inst.getBBox()
        halo = inst.getHalo()
        keep_out = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                    box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for cell in cells:
            if not cell.isPlaced():
                continue
            cell_box = cell.getBBox()
            if (cell_box.xMin() < keep_out[2] and cell_box.xMax() > keep_out[0]
                    and cell_box.yMin() < keep_out[3] and cell_box.yMax() > keep_out[1]):
                intruders += 1
    report(intruders == 0, "keep-outs clear", f"{intruders} cells inside a macro keep-out")

    # Bank macros against the north edge, banks in two rows about the spine
    if level == "lsu_bank":
        away = [inst.getName() for inst in srams if core.yMax() - inst.getBBox().yMax() > 0.27 * dbu]
        report(not away, "macro row", f"{len(srams) - len(away)} of {len(srams)} macros on the north edge")
    else:
        middle = (die.yMin() + die.yMax()) / 2
        banks = sorted((inst for inst in macros if inst not in srams), key=lambda inst: inst.getName())
        for inst in banks:
            row = "top" if inst.getBBox().yMin() > middle else "bottom"
            wanted = target["block_orients"][row]
            report(inst.getOrient() == wanted, f"orientation {inst.getName()}",
                   f"{inst.getOrient()} in the {row} row against {wanted}")
        for row in ("top", "bottom"):
            members = sorted((inst.getBBox() for inst in banks
                              if (inst.getBBox().yMin() > middle) == (row == "top")), key=lambda box: box.xMin())
            for west, east in zip(members, members[1:]):
                gap = (east.xMin() - west.xMax()) / dbu
                report(0 <= gap <= target["block_gap_um"], f"bank gap in the {row} row",
                       f"{gap:.2f} um against {target['block_gap_um']:.0f} um")

    # Pin sides and layers
    if level == "lsu_bank":
        layer = tech.findLayer(settings["pin_layer"])
        upright = settings["pin_edge"] in ("top", "bottom")
        report(layer is not None and layer.getDirection() == ("VERTICAL" if upright else "HORIZONTAL")
               and layer_number(settings["pin_layer"]) <= top_layer, "settings pin layer",
               f"{settings['pin_layer']} on the {settings['pin_edge']} edge")
        sides = [("*", target["pin_sides"][0][1], settings["pin_layer"])]
    else:
        sides = target["pin_sides"]
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        port = re.sub(r"\\?\[\d+\\?\]$", "", bterm.getName())
        side, layer_name = next(((side, layer) for pattern, side, layer in sides
                                 if fnmatch.fnmatch(port, pattern)), (None, None))
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            counts.setdefault("unplaced", []).append(bterm.getName())
            continue
        box = boxes[0]
        edges = {"bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax(),
                 "left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax()}
        on_layer = box.getTechLayer().getName()
        good = (side is not None and edges[side] and layer_number(on_layer) <= top_layer
                and (layer_name is None or on_layer == layer_name))
        counts.setdefault("good" if good else "wrong", []).append(f"{bterm.getName()} on {on_layer}")
    wrong = counts.get("wrong", []) + counts.get("unplaced", [])
    report(not wrong, "pin sides and layers",
           f"{len(counts.get('good', []))} pins placed as planned"
           + (f", {len(wrong)} not, first {wrong[0]}" if wrong else ""))

    # Scan flops in place of plain flops
    # Flops with an asynchronous reset are the reset synchronizers, which
    # have no scan twin and stay out of the chains.
    flops = [inst for inst in cells if inst.getMaster().isSequential()]
    synchronizers = [inst for inst in flops if inst.getMaster().getName().startswith("DFFASR")]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith(("SDF", "ICG", "DFFASR"))]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    report(bool(scan) and not plain, "scan flops",
           f"{len(scan)} scan flops, {len(synchronizers)} reset synchronizer flops, {len(plain)} other flops"
           + (f", first {plain[0]}" if plain else ""))
    unreached = 0
    for inst in scan:
        net = inst.findITerm("SE").getNet()
        while net is not None and not any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                net = None
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        unreached += net is None or inst.findITerm("SI").getNet() is None
    report(unreached == 0, "scan enable and input",
           f"{len(scan) - unreached} of {len(scan)} scan flops reach scan_en and have a scan input")

    # Leave through os._exit, since openroad -python takes sys.exit for a crash
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    os._exit(1 if failed else 0)


main()
