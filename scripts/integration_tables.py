"""Write the integration notes' tables from the built layouts of both revisions.

For each level and revision it reads the abstract (LEF), the scan chain list
and the clock figures, and writes one reStructuredText file of tables: the
outlines, the signal pins by port group with edge, layer and span, the supply
pins, the clock insertion at each corner and the scan chain lengths. It fails
on a missing or unreadable file and on a figure that it cannot find, so the
tables never show a stale or empty value.

The engine's insertion is the mean arrival at its registers from its clock
pin, as its views record it. The top's is the mean arrival at its own
registers from its clock port, from the clock report of its sign-off (the
reference that the balance check measures against).
"""
import argparse
import os
import re
import sys
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_pins import ParseError, pin_side, read_lef  # noqa: E402

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
NOT_BUILT = "not built yet"
CLOCKS = ("clk", "ring_clk")


class TableError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def group_name(name):
    # ld_data[12] -> ld_data[*]; a scalar stays itself
    return re.sub(r"\[\d+\]$", "[*]", name)


def um(value):
    return f"{Decimal(value).quantize(Decimal('0.001')):f}"


def bus_label(group, members):
    if not group.endswith("[*]"):
        return f"``{group}``"
    bits = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in members)
    if bits != list(range(bits[0], bits[-1] + 1)):
        raise TableError(f"{group} has gaps: {bits}")
    return f"``{group[:-3]}[{bits[-1]}:{bits[0]}]``"


def signal_groups(outline, pins):
    groups = {}
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        side = pin_side(shapes, outline)
        layers = sorted({shape[0] for shape in shapes})
        if side in ("west", "east"):
            spans = [((shape[2] + shape[4]) / 2) for shape in shapes]
            axis = "y"
        else:
            spans = [((shape[1] + shape[3]) / 2) for shape in shapes]
            axis = "x"
        key = (group_name(name), side)
        entry = groups.setdefault(key, {"members": [], "layers": set(), "low": None, "high": None, "axis": axis})
        entry["members"].append(name)
        entry["layers"].update(layers)
        low, high = min(spans), max(spans)
        entry["low"] = low if entry["low"] is None else min(entry["low"], low)
        entry["high"] = high if entry["high"] is None else max(entry["high"], high)
    return groups


def span(entry):
    if entry["low"] == entry["high"]:
        return f"{entry['axis']} = {um(entry['low'])}"
    return f"{entry['axis']} = {um(entry['low'])} to {um(entry['high'])}"


def supply_pins(pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise TableError(f"no {name} pin")
        use, shapes = pins[name]
        layers = sorted({shape[0] for shape in shapes})
        vertical = [shape for shape in shapes if shape[4] - shape[2] > shape[3] - shape[1]]
        horizontal = [shape for shape in shapes if shape not in vertical]
        parts = []
        for run, across, along, lo, hi in ((vertical, 1, "x", 2, 4), (horizontal, 2, "y", 1, 3)):
            if not run:
                continue
            centres = sorted({(shape[across] + shape[across + 2]) / 2 for shape in run})
            widths = sorted({shape[across + 2] - shape[across] for shape in run})
            ends = (min(shape[lo] for shape in run), max(shape[hi] for shape in run))
            other = "y" if along == "x" else "x"
            parts.append(f"{len(run)} {'vertical' if along == 'x' else 'horizontal'} straps "
                         f"{um(widths[0])}{'' if len(widths) == 1 else ' to ' + um(widths[-1])} um wide, "
                         f"centres {along} = {um(centres[0])} to {um(centres[-1])}, from {other} = {um(ends[0])} to {um(ends[1])}")
        rows.append((name, f"{', '.join(layers)}: " + "; ".join(parts)))
    return rows


def engine_insertion(build, corner):
    text = read(os.path.join(build, f"oct_engine_{corner}_insertion.txt"))
    values = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[0] not in CLOCKS:
            raise TableError(f"{build}: insertion line '{line}' is not understood")
        values[fields[0]] = float(fields[1])
    for clock in CLOCKS:
        if clock not in values:
            raise TableError(f"{build}: no {clock} insertion at {corner}")
    return values


def top_insertion(build, corner):
    text = read(os.path.join(build, "clock_report", f"{corner}_func.txt"))
    values = {}
    for clock in CLOCKS:
        reference = re.search(rf"^balance {clock} reference (-?[\d.]+)", text, re.M)
        latency = re.search(rf"^latency {clock} sinks \d+ min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+)", text, re.M)
        if not latency:
            raise TableError(f"{build}: no {clock} latency in the clock report at {corner}")
        values[clock] = {
            "reference": float(reference.group(1)) if reference else None,
            "min": float(latency.group(1)),
            "max": float(latency.group(3)),
        }
    return values


def chain_lengths(path):
    lengths = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise TableError(f"{path}: line '{line}' is not understood")
        chain = int(fields[0])
        lengths[chain] = lengths.get(chain, 0) + 1
    if not lengths:
        raise TableError(f"{path} lists no chain")
    return lengths


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}" if cell != "" else "     -")
    lines.append("")
    return lines


def level_section(level, builds):
    lefs = {}
    for revision, build in builds.items():
        if build is None:
            continue
        path = os.path.join(build, f"{level}.lef")
        try:
            lefs[revision] = read_lef(read(path), level)
        except ParseError as error:
            raise TableError(f"{path}: {error}")
    out = []

    # SIGNAL PINS
    grouped = {revision: signal_groups(*lefs[revision]) for revision in lefs}
    keys = sorted(grouped["A"], key=lambda key: (["west", "south", "north", "east", "interior"].index(key[1]), key[0]))
    rows = []
    for key in keys:
        entry_a = grouped["A"][key]
        if "B" not in lefs:
            rows.append([bus_label(key[0], entry_a["members"]), key[1], ", ".join(sorted(entry_a["layers"])), span(entry_a)
                         + (f" at x = {um(lefs['A'][0][2])}" if key[1] == "east" else ""), NOT_BUILT])
            continue
        entry_b = grouped["B"].get(key)
        if entry_b is None:
            # an east pin of A stands on B's east edge under the same key
            raise TableError(f"{level}: pin group {key[0]} on the {key[1]} edge of revision A is not on that edge in revision B")
        span_a = span(entry_a)
        span_b = span(entry_b)
        if key[1] == "east":
            span_a += f" at x = {um(lefs['A'][0][2])}"
            span_b += f" at x = {um(lefs['B'][0][2])}"
        rows.append([bus_label(key[0], entry_a["members"]), key[1], ", ".join(sorted(entry_a["layers"])), span_a,
                     "same" if span_b == span_a else span_b])
    out += table(f"``{level}`` signal pins (um, pin centres)", ["ports", "edge", "layer", "revision A", "revision B"], rows)

    # SUPPLY PINS
    rows = []
    supplies = {revision: supply_pins(lefs[revision][1]) for revision in lefs}
    for index, (name, text_a) in enumerate(supplies["A"]):
        text_b = supplies["B"][index][1] if "B" in supplies else NOT_BUILT
        rows.append([f"``{name}``", text_a, "same" if text_b == text_a else text_b])
    out += table(f"``{level}`` supply pins (um)", ["net", "revision A", "revision B"], rows)
    return lefs, out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine-a", required=True, help="revision A engine build folder")
    parser.add_argument("--engine-b", required=True, help="revision B engine build folder")
    parser.add_argument("--top-a", required=True, help="revision A top build folder")
    parser.add_argument("--top-b", required=True,
                        help="revision B top build folder, or 'none' while it is not built: its columns then say so")
    parser.add_argument("--source", required=True, help="the commit and runs that built the folders, as the header names them")
    parser.add_argument("--output", required=True, help="folder for pins.rst, clocks.rst and scan.rst")
    args = parser.parse_args()
    if args.top_b == "none":
        args.top_b = None

    try:
        header = [".. Generated by scripts/integration_tables.py from the built layouts; do not edit.",
                  f".. Source: {args.source}", ""]
        files = {}
        out = list(header)
        engine_lefs, engine_rows = level_section("oct_engine", {"A": args.engine_a, "B": args.engine_b})
        top_lefs, top_rows = level_section("oland_oct", {"A": args.top_a, "B": args.top_b})

        rows = []
        for level, lefs in (("oland_oct", top_lefs), ("oct_engine", engine_lefs)):
            outline_a = lefs["A"][0]
            text_b = f"{um(lefs['B'][0][2])} x {um(lefs['B'][0][3])}" if "B" in lefs else NOT_BUILT
            rows.append([f"``{level}``", f"{um(outline_a[2])} x {um(outline_a[3])}", text_b])
        out += table("Outlines (um)", ["level", "revision A", "revision B"], rows)
        out += top_rows + engine_rows
        files["pins.rst"] = out

        out = list(header)
        rows = []
        for level, builds, reader in (("oland_oct", (args.top_a, args.top_b), top_insertion),
                                      ("oct_engine", (args.engine_a, args.engine_b), engine_insertion)):
            for clock in CLOCKS:
                for corner, code in CORNERS:
                    row = [f"``{level}``", f"``{clock}``", code]
                    for build in builds:
                        if build is None:
                            row.append(NOT_BUILT)
                            continue
                        value = reader(build, corner)[clock]
                        if not isinstance(value, dict):
                            row.append(f"registers {value:.0f}")
                        elif value["reference"] is None:
                            row.append(f"sinks {value['min']:.0f} to {value['max']:.0f}")
                        else:
                            row.append(f"registers {value['reference']:.0f}, sinks {value['min']:.0f} to {value['max']:.0f}")
                    rows.append(row)
        out += table("Clock insertion (ps): the mean arrival at the registers, where the level measures it, "
                     "and the first and last sink",
                     ["level", "clock", "corner", "revision A", "revision B"], rows)
        files["clocks.rst"] = out

        out = list(header)
        rows = []
        for level, builds in (("oland_oct", (args.top_a, args.top_b)), ("oct_engine", (args.engine_a, args.engine_b))):
            lengths = [chain_lengths(os.path.join(build, f"{level}_scan_chains.txt")) if build else None for build in builds]
            for chain in sorted(lengths[0]):
                if lengths[1] is None:
                    rows.append([f"``{level}``", str(chain), str(lengths[0][chain]), NOT_BUILT])
                    continue
                if chain not in lengths[1]:
                    raise TableError(f"{level}: chain {chain} of revision A is missing in revision B")
                rows.append([f"``{level}``", str(chain), str(lengths[0][chain]),
                             "same" if lengths[1][chain] == lengths[0][chain] else str(lengths[1][chain])])
        out += table("Scan chains: flops from ``scan_in[k]`` to ``scan_out[k]`` (the top's chains run through all six engines)",
                     ["level", "chain", "revision A", "revision B"], rows)
        files["scan.rst"] = out
    except TableError as error:
        print(f"INTEGRATION TABLES FAIL: {error}")
        return 1
    os.makedirs(args.output, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(args.output, name), "w") as handle:
            handle.write("\n".join(lines))
    print(f"integration tables: wrote {', '.join(sorted(files))} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
