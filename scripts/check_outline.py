import argparse
import os
import re
import sys

import odb

ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT = 12.0  # um, plain channel between neighbouring banks
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 3.0  # percentage points, as the floorplan check
BANK = "tmem_bank"
BANKS = 8
COLUMNS = 4
SIGNAL_TOP = "M7"
ROWS = {"south": (range(0, 4), "MX"), "north": (range(4, 8), "R0")}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {label:<14} {detail}")
        if not passed:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# OUTLINE
def check_outline(checker, block):
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = width / height
    checker.check(abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
                  f"die {width:.3f} x {height:.3f} um, width:height {ratio:.4f} "
                  f"(target {ASPECT:.0f}:1 within {100 * ASPECT_TOLERANCE:.0f}%, long from west to east)")


# BANKS
def find_banks(checker, block):
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != BANK:
            continue
        found = re.match(r"^u_bank_(\d+)$", inst.getName())
        if not found or int(found.group(1)) >= BANKS or int(found.group(1)) in banks:
            checker.check(False, "banks", f"{inst.getName()} has no index of its own from 0 to {BANKS - 1}")
            continue
        banks[int(found.group(1))] = inst
    missing = [f"u_bank_{index}" for index in range(BANKS) if index not in banks]
    checker.check(not missing, "banks", f"{len(banks)} instances of {BANK}"
                  + (f", missing {', '.join(missing)}" if missing else ""))
    return banks


def check_banks(checker, block, banks):
    core = block.getCoreArea()
    for index, inst in sorted(banks.items()):
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        inside = (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                  and core.yMin() <= box.yMin() and box.yMax() <= core.yMax())
        overlaps = [other.getName() for other in banks.values() if other is not inst
                    and box.xMin() < other.getBBox().xMax() and other.getBBox().xMin() < box.xMax()
                    and box.yMin() < other.getBBox().yMax() and other.getBBox().yMin() < box.yMax()]
        checker.check(status in ("FIRM", "LOCKED") and inside and not overlaps, "banks",
                      f"{inst.getName()} at ({microns(block, box.xMin()):.3f}, {microns(block, box.yMin()):.3f}) "
                      f"{inst.getOrient()}, status {status}, inside the core {inside}, "
                      f"overlaps {', '.join(overlaps) or 'none'}")


# ROWS
# Banks 0 to 3 form the south row in MX and 4 to 7 the north row in R0, each from west to east,
# and bank i + 4 stands above bank i.
def check_rows(checker, block, banks):
    if len(banks) != BANKS:
        checker.check(False, "rows", "not judged without all eight banks")
        return
    for row, (indices, orient) in ROWS.items():
        row_banks = [banks[index] for index in indices]
        boxes = [inst.getBBox() for inst in row_banks]
        level = len({box.yMin() for box in boxes}) == 1
        ordered = all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(len(boxes) - 1))
        turned = all(inst.getOrient() == orient for inst in row_banks)
        checker.check(level and ordered and turned, "rows",
                      f"{row} row u_bank_{indices[0]} to u_bank_{indices[-1]}: one level {level}, "
                      f"west to east {ordered}, all {orient} {turned}")
    south = banks[0].getBBox()
    north = banks[COLUMNS].getBBox()
    above = north.yMin() >= south.yMax()
    aligned = all(banks[i].getBBox().xMin() == banks[i + COLUMNS].getBBox().xMin() for i in range(COLUMNS))
    checker.check(above and aligned, "rows",
                  f"north row above the south row {above}, columns aligned {aligned}")


# CHANNELS
def check_channels(checker, block, banks):
    if len(banks) != BANKS:
        checker.check(False, "channels", "not judged without all eight banks")
        return
    for row, (indices, _) in ROWS.items():
        for west, east in zip(indices, indices[1:]):
            gap = microns(block, banks[east].getBBox().xMin() - banks[west].getBBox().xMax())
            checker.check(0 < gap <= CHANNEL_LIMIT, "channels",
                          f"u_bank_{west} to u_bank_{east} ({row} row): {gap:.3f} um (at most {CHANNEL_LIMIT:.0f})")
    for column in range(COLUMNS):
        gap = microns(block, banks[column + COLUMNS].getBBox().yMin() - banks[column].getBBox().yMax())
        checker.check(0 < gap <= CHANNEL_LIMIT, "channels",
                      f"u_bank_{column} to u_bank_{column + COLUMNS} (between rows): {gap:.3f} um "
                      f"(at most {CHANNEL_LIMIT:.0f})")


# ROUTING LAYERS
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    step = decoder.next()
    while step != odb.dbWireDecoder.END_DECODE:
        if step == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif step == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        elif step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getName())
        step = decoder.next()
    return layers


def check_layers(checker, block, settings):
    top = settings.get("MAX_ROUTING_LAYER", "")
    checker.check(top == SIGNAL_TOP, "layers",
                  f"MAX_ROUTING_LAYER = {top or 'unset'} (top signals on M1 to {SIGNAL_TOP})")
    limit = block.getTech().findLayer(SIGNAL_TOP).getRoutingLevel()
    above = {layer.getName() for layer in block.getTech().getLayers()
             if layer.getRoutingLevel() > limit}

    routed_above = {}
    special_above = {}
    supply_above = {}
    routed = 0
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getTechVia() or wire.getBlockVia()
                    layer = via.getTopLayer().getName()
                else:
                    layer = wire.getTechLayer().getName()
                if layer in above:
                    tally = supply_above if supply else special_above
                    tally[layer] = tally.get(layer, 0) + 1
        if supply or net.getWire() is None:
            continue
        routed += 1
        for layer in wire_layers(net.getWire()) & above:
            routed_above[layer] = routed_above.get(layer, 0) + 1
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName() if box.getTechLayer() is not None else ""
                if layer in above:
                    special_above[layer] = special_above.get(layer, 0) + 1

    def listed(tally):
        return ", ".join(f"{layer} {count}" for layer, count in sorted(tally.items())) or "none"

    checker.check(not special_above, "layers",
                  f"above {SIGNAL_TOP}: supply shapes {listed(supply_above)}, "
                  f"signal special wires and pins {listed(special_above)}")
    if routed:
        checker.check(not routed_above, "layers",
                      f"{routed} routed signal nets, nets with wires above {SIGNAL_TOP}: {listed(routed_above)}")
    else:
        print(f"SKIP  layers         no signal net is routed yet, so signal wires above {SIGNAL_TOP} are not judged")


# PARTITION UTILIZATION
# Cells and macros over the core, as the floorplan budget of the architecture counts them (3,200 um2
# of cells and 1,120 um2 of macros in a core of 8,000 um2), on the bank's placement before the tree.
def check_utilization(checker, path):
    block = read_block(path)
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    percent = 100.0 * (cells + macros) / core_area
    checker.check(abs(percent - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE, "utilization",
                  f"{block.getName()} {percent:.1f}%: {cells:.1f} um2 of cells and {macros:.1f} um2 of macros "
                  f"in a core of {core_area:.1f} um2 (target {UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}), "
                  f"{os.path.basename(path)}; cells alone fill {100.0 * cells / (core_area - macros):.1f}% of the core "
                  f"outside the macros")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="the top's database")
    parser.add_argument("--bank-database", required=True, help="the bank's placement database")
    parser.add_argument("--config", default="flow/tmem/config.mk")
    arguments = parser.parse_args()

    for path in (arguments.database, arguments.bank_database, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL  input          {path} does not exist")
            print("check_outline: FAIL")
            sys.exit(1)
    settings = read_settings(arguments.config)
    block = read_block(arguments.database)
    print(f"check_outline: {arguments.database} with {arguments.config} and {arguments.bank_database}")

    checker = Checker()
    check_outline(checker, block)
    banks = find_banks(checker, block)
    check_banks(checker, block, banks)
    check_rows(checker, block, banks)
    check_channels(checker, block, banks)
    check_layers(checker, block, settings)
    check_utilization(checker, arguments.bank_database)

    print(f"check_outline: {'FAIL, ' + str(checker.failures) + ' failed' if checker.failures else 'PASS'}")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
