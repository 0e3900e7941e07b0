import argparse
import fnmatch
import os
import re
import sys

import odb

# LEVEL TARGETS
ENGINE = {
    "utilization": {"A": 50.0, "B": 56.0},
    "utilization_tolerance": 3.0,
    "keepout": 1.0,
    "channel": 10.0,
    "max_layer": "M6",
    "supply_layer": "M6",
    "east_strip": 14.202,
    "synchronizers": ["*_sync.*", "u_core_reset.*", "u_ring_reset.*"],
    "sides": [
        ("west", ["ld_*", "oc_*", "clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"]),
        ("south", ["ring_in_*", "scan_in*"]),
        ("north", ["ring_out_*", "scan_out*"]),
    ],
    "western_third": ["north", "south"],
}
TOP = {
    "channel_max": 10.0,
    "max_layer": "M7",
    "supply_layer": "M9",
    "synchronizers": ["*_sync.*"],
    "scan_outputs": ["scan_end_*"],
    "sides": [
        ("south", ["s_pts_*", "ring_in_*", "scan_in*"]),
        ("east", ["m_occ_*"]),
        ("north", ["ring_out_*", "scan_out*"]),
        ("west", ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode"]),
    ],
    "western_third": [],
}
LEVELS = {"oct_engine": ENGINE, "oland_oct": TOP}


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.units = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.insts = list(self.block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.units

    def layer_number(self, name):
        return self.tech.findLayer(name).getRoutingLevel()


def side_of(design, box):
    """The die edge that a pin shape touches."""
    die = design.die
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def expanded(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# RULES
def rule_utilization(design, level, args):
    core_area = design.core.dx() * design.core.dy()
    used = 0
    for inst in design.insts:
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    figure = 100.0 * used / core_area
    target = level["utilization"][args.revision]
    tolerance = level["utilization_tolerance"]
    text = f"{figure:.1f}% of the {design.um(design.core.dx()):.3f} x {design.um(design.core.dy()):.3f} um core (target {target:.0f} +/- {tolerance:.0f})"
    return abs(figure - target) <= tolerance, text


def rule_keepouts(design, level, args):
    margin = round(level["keepout"] * design.units)
    zones = [(macro.getName(), expanded(macro.getBBox(), margin)) for macro in design.macros]
    faults = []
    if not design.macros:
        faults.append("no macro found")
    for macro in design.macros:
        for name, zone in zones:
            if name != macro.getName() and overlaps(rectangle(macro.getBBox()), zone):
                faults.append(f"{macro.getName()} in the keep-out of {name}")
    for row in design.block.getRows():
        for name, zone in zones:
            if overlaps(rectangle(row.getBBox()), zone):
                faults.append(f"row {row.getName()} in the keep-out of {name}")

    # Cells are held to the keep-outs once they are legalized. Before that,
    # global placement may leave them part way into a blockage.
    rows = {row.getOrigin()[1] for row in design.block.getRows()}
    cells = [inst for inst in design.insts if not inst.getMaster().isBlock()]
    legal = all(inst.getLocation()[1] in rows for inst in cells)
    if legal:
        for inst in cells:
            box = rectangle(inst.getBBox())
            for name, zone in zones:
                if overlaps(box, zone):
                    faults.append(f"{inst.getName()} in the keep-out of {name}")
    scope = "macros, rows and cells" if legal else "macros and rows (cells not legalized yet)"
    text = f"{len(design.macros)} macros, {level['keepout']} um keep-out, {scope} clear"
    return not faults, text if not faults else f"{len(faults)} faults, first: {faults[0]}"


def rule_channels(design, level, args):
    engines = sorted((macro for macro in design.macros if macro.getMaster().getName() == "oct_engine"),
                     key=lambda inst: inst.getBBox().yMin())
    if len(engines) != 6:
        return False, f"found {len(engines)} oct_engine instances, expected 6"
    gaps = [design.um(upper.getBBox().yMin() - lower.getBBox().yMax()) for lower, upper in zip(engines, engines[1:])]
    widest = max(gaps)
    return widest <= level["channel_max"], "channels " + " ".join(f"{gap:.2f}" for gap in gaps) + f" um (at most {level['channel_max']})"


def rule_pin_sides(design, level, args):
    faults = []
    placed = 0
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in level["sides"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not wanted:
            faults.append(f"{name} has no side")
            continue
        pins = list(bterm.getBPins())
        if not pins:
            faults.append(f"{name} is not placed")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                side = side_of(design, box)
                if side != wanted[0]:
                    faults.append(f"{name} on the {side} edge, wanted {wanted[0]}")
                elif side in level["western_third"]:
                    limit = design.die.xMin() + design.die.dx() / 3
                    if box.xMax() > limit:
                        faults.append(f"{name} at x = {design.um(box.xMin()):.3f}, east of the western third")
        placed += 1
    text = f"{placed} ports on their edges"
    if level["western_third"]:
        text += ", north and south pins in the western third"
    return not faults, text if not faults else f"{len(faults)} faults, first: {faults[0]}"


def bank_index(name):
    indices = [int(value) for value in re.findall(r"\d+", name.replace("fakeram7_256x32", ""))]
    if len(indices) >= 2:
        return indices[-2], indices[-1]
    if len(indices) == 1 and indices[0] < 8:
        return indices[0] // 4, indices[0] % 4
    raise ValueError(f"bank {name}: no set and bank index in its name")


def rule_orientation(design, level, args):
    banks = {}
    for macro in design.macros:
        if macro.getMaster().getName() == "fakeram7_256x32":
            banks[bank_index(macro.getName())] = macro
    if len(banks) != 8:
        return False, f"found {len(banks)} distinct banks, expected 8"
    faults = []
    channel = level["channel"]
    for pair in range(4):
        west = banks[(0, pair)]
        east = banks[(1, pair)]
        if west.getOrient() != "MY":
            faults.append(f"set 0 bank {pair} is {west.getOrient()}, wanted MY")
        if east.getOrient() != "R0":
            faults.append(f"set 1 bank {pair} is {east.getOrient()}, wanted R0")
        gap = design.um(east.getBBox().xMin() - west.getBBox().xMax())
        if abs(gap - channel) > 0.1:
            faults.append(f"pair {pair} channel is {gap:.3f} um, wanted {channel}")
        for macro, facing in ((west, "east"), (east, "west")):
            pin = macro.findITerm("clk").getBBox()
            box = macro.getBBox()
            edge = "west" if pin.xMin() - box.xMin() < box.xMax() - pin.xMax() else "east"
            if edge != facing:
                faults.append(f"{macro.getName()} pins on its {edge} edge, away from the channel")
    text = "set 0 banks MY, set 1 banks R0, each pair's pins facing a channel of " + f"{channel} um"
    return not faults, text if not faults else f"{len(faults)} faults, first: {faults[0]}"


def rule_engine_orientation(design, level, args):
    engines = [macro for macro in design.macros if macro.getMaster().getName() == "oct_engine"]
    faults = [f"{inst.getName()} is {inst.getOrient()}" for inst in engines if inst.getOrient() not in ("R0", "MX")]
    return bool(engines) and not faults, f"{len(engines)} engines with their west pins facing the spine" if not faults else faults[0]


def rule_scan(design, level, args):
    plain = []
    scan = 0
    kept = 0
    ends = 0
    for inst in design.insts:
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
        elif master.startswith("DFF"):
            if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in level["synchronizers"]):
                kept += 1
            elif any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in level.get("scan_outputs", [])):
                ends += 1
            else:
                plain.append(inst.getName())
    if scan == 0:
        return False, "no scan flop"
    text = f"{scan} scan flops, {kept} synchronizer flops, {ends} chain output flops"
    return not plain, text if not plain else f"{len(plain)} plain flops outside synchronizers, first: {plain[0]}"


def rule_layers(design, level, args):
    limit = design.layer_number(level["max_layer"])
    supply_limit = design.layer_number(level["supply_layer"])
    faults = []
    if design.block.getMaxRoutingLayer() > limit:
        faults.append(f"routing layer setting reaches level {design.block.getMaxRoutingLayer()}")
    if design.block.getMaxLayerForClock() > limit:
        faults.append(f"clock layer setting reaches level {design.block.getMaxLayerForClock()}")
    for bterm in design.block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer.getRoutingLevel() > (supply_limit if supply else limit):
                    faults.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in design.block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                faults.append(f"net {net.getName()} routed on {layer.getName()}")
                break
    text = f"signals up to {level['max_layer']}, supplies up to {level['supply_layer']}"
    return not faults, text if not faults else f"{len(faults)} faults, first: {faults[0]}"


def rule_supply_pins(design, level, args):
    width = design.core.dx() if args.revision == "B" else design.core.dx() - round(level["east_strip"] * design.units)
    edge = design.core.xMin() + width
    faults = []
    count = 0
    for name in ("VDD", "VSS"):
        bterm = design.block.findBTerm(name)
        if bterm is None:
            faults.append(f"no {name} port")
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                count += 1
                if box.getTechLayer().getName() != level["supply_layer"]:
                    faults.append(f"{name} pin on {box.getTechLayer().getName()}")
                if box.xMax() > edge:
                    faults.append(f"{name} pin reaches x = {design.um(box.xMax()):.3f}, east of {design.um(edge):.3f}")
    if count == 0:
        faults.append("no supply pin")
    text = f"{count} {level['supply_layer']} supply pin segments west of x = {design.um(edge):.3f}"
    return not faults, text if not faults else f"{len(faults)} faults, first: {faults[0]}"


def rule_reserved_tracks(design, level, args):
    layer = design.tech.findLayer("M7")
    grid = design.block.findTrackGrid(layer)
    if grid is None:
        return False, "no M7 track grid"
    tracks = list(grid.getGridX())
    height = (design.die.yMin(), design.die.yMax())
    blocked = set()
    for obstruction in design.block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
            continue
        if box.yMin() > height[0] or box.yMax() < height[1]:
            continue
        for index, x in enumerate(tracks):
            if box.xMin() <= x <= box.xMax():
                blocked.add(index)
    if not blocked:
        return False, "no M7 track blocked over the whole outline"
    residue = min(blocked) % 3
    wanted = {index for index in range(len(tracks)) if index % 3 == residue}
    missing = wanted - blocked
    extra = blocked - wanted
    text = f"{len(blocked)} of {len(tracks)} M7 tracks blocked over the whole outline"
    if missing:
        return False, f"{len(missing)} of every third M7 track left open"
    if extra:
        return False, f"{len(extra)} M7 tracks blocked beyond every third one"
    return True, text


RULES = {
    "oct_engine": [
        ("utilization", rule_utilization),
        ("macro keep-outs", rule_keepouts),
        ("pin sides", rule_pin_sides),
        ("macro orientation", rule_orientation),
        ("scan flops", rule_scan),
        ("routing layers", rule_layers),
        ("supply pins", rule_supply_pins),
    ],
    "oland_oct": [
        ("engine channels", rule_channels),
        ("pin sides", rule_pin_sides),
        ("engine orientation", rule_engine_orientation),
        ("scan flops", rule_scan),
        ("routing layers", rule_layers),
        ("reserved M7 tracks", rule_reserved_tracks),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules on a placed or final database, run under openroad -python.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--revision", default="A", choices=["A", "B"])
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL database: {args.database} not found")
        sys.exit(1)
    design = Design(args.database)
    level = LEVELS[args.level]
    failed = 0
    for name, rule in RULES[args.level]:
        try:
            passed, text = rule(design, level, args)
        except Exception as error:
            passed, text = False, f"could not run: {error}"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    print(f"{len(RULES[args.level]) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
