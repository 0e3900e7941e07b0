import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SIDES = ("west", "north", "south", "east")

# DEF orientation as a map of a shape point, as OpenDB reads it (FE is MYR90, FW is MXR90)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}


class ParseError(Exception):
    pass


def fail(text):
    print(f"PIN COMPARISON FAIL: {text}")
    sys.exit(1)


def number(token, where):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise ParseError(f"{where}: '{token}' is not a number")


def box(layer, x1, y1, x2, y2):
    return (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def plain(name):
    # OpenROAD escapes bus brackets in some writers and not in others
    return name.replace("\\", "")


# LEF ABSTRACT

def read_lef(text, level):
    tokens = re.sub(r"#.*", "", text).split()
    position = 0

    def take(where):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"file ends inside {where}")
        position += 1
        return tokens[position - 1]

    def skip_statement(where):
        while take(where) != ";":
            pass

    while position < len(tokens) and not (tokens[position] == "MACRO" and position + 1 < len(tokens)
                                          and tokens[position + 1] == level):
        position += 1
    if position >= len(tokens):
        raise ParseError(f"no MACRO {level}")
    position += 2

    outline = None
    pins = {}
    while True:
        token = take(f"MACRO {level}")
        if token == "END":
            if take(f"MACRO {level}") != level:
                raise ParseError(f"MACRO {level} is closed by another name")
            break
        if token == "SIZE":
            width = number(take("SIZE"), "SIZE")
            if take("SIZE") != "BY":
                raise ParseError("SIZE without BY")
            height = number(take("SIZE"), "SIZE")
            skip_statement("SIZE")
            outline = (Decimal(0), Decimal(0), width, height)
        elif token == "ORIGIN":
            origin = (number(take("ORIGIN"), "ORIGIN"), number(take("ORIGIN"), "ORIGIN"))
            if any(origin):
                raise ParseError(f"ORIGIN {origin[0]} {origin[1]} is not handled")
            skip_statement("ORIGIN")
        elif token == "OBS":
            while (token := take("OBS")) != "END":
                if token != ";":
                    skip_statement("OBS")
        elif token == "PIN":
            name = take("PIN")
            where = f"PIN {name}"
            use = "SIGNAL"
            shapes = []
            while True:
                token = take(where)
                if token == "END":
                    if take(where) != name:
                        raise ParseError(f"{where} is closed by another name")
                    break
                if token == "USE":
                    use = take(where)
                    skip_statement(where)
                elif token == "PORT":
                    layer = None
                    while (token := take(where)) != "END":
                        if token == "LAYER":
                            layer = take(where)
                            skip_statement(where)
                        elif token == "RECT":
                            values = []
                            while (token := take(where)) != ";":
                                values.append(token)
                            if values[:1] == ["MASK"]:
                                values = values[2:]
                            if layer is None or len(values) != 4:
                                raise ParseError(f"{where}: RECT {' '.join(values)} is not understood")
                            shapes.append(box(layer, *(number(value, where) for value in values)))
                        elif token in ("CLASS",):
                            skip_statement(where)
                        else:
                            raise ParseError(f"{where}: {token} in a PORT is not handled")
                else:
                    skip_statement(where)
            if not shapes:
                raise ParseError(f"{where} has no shape")
            if plain(name) in pins:
                raise ParseError(f"{where} is defined twice")
            pins[plain(name)] = (use, shapes)
        else:
            skip_statement(f"MACRO {level}")

    if outline is None:
        raise ParseError(f"MACRO {level} has no SIZE")
    if not pins:
        raise ParseError(f"MACRO {level} has no pin")
    return outline, pins


# DEF PINS SECTION

def read_def(text, level):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != level:
        raise ParseError(f"DESIGN is not {level}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("no UNITS DISTANCE MICRONS")
    scale = Decimal(units.group(1))
    area = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1)) if area else []
    if len(points) < 2:
        raise ParseError("no DIEAREA")
    xs = [Decimal(x) / scale for x, _ in points]
    ys = [Decimal(y) / scale for _, y in points]
    outline = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    if not section:
        raise ParseError("no PINS section")
    tokens = section.group(2).split()
    position = 0

    def take(where):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"PINS section ends inside {where}")
        position += 1
        return tokens[position - 1]

    def point(where):
        values = [take(where) for _ in range(4)]
        if values[0] != "(" or values[3] != ")":
            raise ParseError(f"{where}: point {' '.join(values)} is not understood")
        return number(values[1], where), number(values[2], where)

    def close_port():
        if not rects and place is None:
            return
        if not rects or place is None:
            raise ParseError(f"{where}: a port has no {'LAYER' if place else 'placement'}")
        ports.append((rects, place))

    pins = {}
    while position < len(tokens):
        if take("PINS") != "-":
            raise ParseError(f"PINS entry does not start with '-' near '{tokens[position - 1]}'")
        name = take("PINS")
        where = f"pin {name}"
        use = "SIGNAL"
        shapes = []
        ports = []
        rects = []
        place = None
        token = take(where)
        while token != ";":
            if token != "+":
                raise ParseError(f"{where}: '{token}' is not understood")
            keyword = take(where)
            if keyword == "PORT":
                close_port()
                rects, place = [], None
                token = take(where)
            elif keyword == "LAYER":
                layer = take(where)
                token = take(where)
                while token in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(where)
                    token = take(where)
                position -= 1
                first, second = point(where), point(where)
                rects.append((layer, first, second))
                token = take(where)
            elif keyword in ("PLACED", "FIXED", "COVER"):
                corner = point(where)
                orientation = take(where)
                if orientation not in ORIENTATIONS:
                    raise ParseError(f"{where}: orientation {orientation} is not understood")
                place = (corner, orientation)
                token = take(where)
            elif keyword in ("POLYGON", "VIA"):
                raise ParseError(f"{where}: {keyword} is not handled")
            else:
                values = []
                while (token := take(where)) not in ("+", ";"):
                    values.append(token)
                if keyword == "USE" and values:
                    use = values[0]
        close_port()

        for rects, ((x0, y0), orientation) in ports:
            turn = ORIENTATIONS[orientation]
            for layer, first, second in rects:
                x1, y1 = turn(*first)
                x2, y2 = turn(*second)
                shapes.append(box(layer, (x0 + x1) / scale, (y0 + y1) / scale, (x0 + x2) / scale, (y0 + y2) / scale))
        if not shapes:
            raise ParseError(f"{where} has no placed shape")
        if plain(name) in pins:
            raise ParseError(f"{where} is listed twice")
        pins[plain(name)] = (use, shapes)

    if not pins or len(pins) != int(section.group(1)):
        raise ParseError(f"PINS {section.group(1)} announced, {len(pins)} read")
    return outline, pins


# COMPARISON

def sides(shape, outline):
    _, xlo, ylo, xhi, yhi = shape
    touched = []
    if xlo <= outline[0]:
        touched.append("west")
    if yhi >= outline[3]:
        touched.append("north")
    if ylo <= outline[1]:
        touched.append("south")
    if xhi >= outline[2]:
        touched.append("east")
    return touched


def on_east(shape, outline):
    return "east" in sides(shape, outline)


def inside(shape, outline):
    _, xlo, ylo, xhi, yhi = shape
    return xlo >= outline[0] and ylo >= outline[1] and xhi <= outline[2] and yhi <= outline[3]


def pin_side(shapes, outline):
    touched = {side for shape in shapes for side in sides(shape, outline)}
    if "east" in touched:
        return "east"
    for side in SIDES:
        if side in touched:
            return side
    return "interior"


def show(shape):
    layer, xlo, ylo, xhi, yhi = shape
    return f"{layer} ({xlo.normalize():f} {ylo.normalize():f}) ({xhi.normalize():f} {yhi.normalize():f})"


def describe(label, path, outline, pins):
    counts = {side: 0 for side in SIDES + ("interior",)}
    for _, shapes in pins.values():
        counts[pin_side(shapes, outline)] += 1
    supplies = sum(1 for use, _ in pins.values() if use in ("POWER", "GROUND"))
    width = (outline[2] - outline[0]).normalize()
    height = (outline[3] - outline[1]).normalize()
    print(f"{label} {path}: outline {width:f} x {height:f} um, {len(pins)} pins ({supplies} supply), "
          + ", ".join(f"{side} {count}" for side, count in counts.items()))


def compare(first, second):
    outline_a, pins_a = first
    outline_b, pins_b = second
    problems = []

    if (outline_a[0], outline_a[1], outline_a[3]) != (outline_b[0], outline_b[1], outline_b[3]):
        problems.append("B's outline does not keep A's west, south and north sides")

    for name in sorted(pins_a.keys() - pins_b.keys()):
        problems.append(f"pin {name} is lost in B")
    for name in sorted(pins_b.keys() - pins_a.keys()):
        problems.append(f"pin {name} is added in B")
    for label, outline, pins in (("A", outline_a, pins_a), ("B", outline_b, pins_b)):
        for name, (_, shapes) in sorted(pins.items()):
            for shape in shapes:
                if not inside(shape, outline):
                    problems.append(f"pin {name} shape {show(shape)} lies outside {label}'s outline")

    # Shapes off the east edge must be equal, and east shapes are paired in y order.
    east_a = []
    east_b = []
    moved = []
    for name in sorted(pins_a.keys() & pins_b.keys()):
        use, shapes_a = pins_a[name]
        shapes_b = pins_b[name][1]
        side = "supply" if use in ("POWER", "GROUND") else pin_side(shapes_a, outline_a)
        if sorted(shapes_a) != sorted(shapes_b):
            moved.append(side)
            only_a = ", ".join(show(shape) for shape in sorted(shapes_a) if shape not in shapes_b)
            only_b = ", ".join(show(shape) for shape in sorted(shapes_b) if shape not in shapes_a)
            print(f"moved {side} pin {name}: A {only_a} B {only_b}")

        fixed_a = sorted(shape for shape in shapes_a if not on_east(shape, outline_a))
        fixed_b = sorted(shape for shape in shapes_b if not on_east(shape, outline_b))
        if fixed_a != fixed_b:
            problems.append(f"{side} pin {name} does not keep its shapes off the east edge")

        sliding_a = sorted((shape for shape in shapes_a if on_east(shape, outline_a)), key=lambda s: (s[2], s[4], s[0]))
        sliding_b = sorted((shape for shape in shapes_b if on_east(shape, outline_b)), key=lambda s: (s[2], s[4], s[0]))
        if len(sliding_a) != len(sliding_b):
            problems.append(f"{side} pin {name} has {len(sliding_a)} shapes on A's east edge and {len(sliding_b)} on B's")
            continue
        for index, (shape_a, shape_b) in enumerate(zip(sliding_a, sliding_b)):
            east_a.append((shape_a[2] + shape_a[4], shape_a[0], name, index))
            east_b.append((shape_b[2] + shape_b[4], shape_b[0], name, index))
            if shape_a[0] != shape_b[0] or shape_a[4] - shape_a[2] != shape_b[4] - shape_b[2]:
                problems.append(f"{side} pin {name} changes layer or height on the east edge")

    order_a = [entry[2:] for entry in sorted(east_a)]
    order_b = [entry[2:] for entry in sorted(east_b)]
    for entry_a, entry_b in zip(order_a, order_b):
        if entry_a != entry_b:
            problems.append(f"east pin order changed: {entry_a[0]} in A stands where {entry_b[0]} stands in B")
            break

    return len(pins_a.keys() & pins_b.keys()), moved, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the pin shapes of one level's revisions A and B.")
    parser.add_argument("--level", required=True, help="macro or design name, for example oct_engine")
    parser.add_argument("first", help="revision A abstract (.lef) or final DEF (.def)")
    parser.add_argument("second", help="revision B file of the same kind")
    args = parser.parse_args()

    kinds = {path.rsplit(".", 1)[-1].lower() for path in (args.first, args.second)}
    if len(kinds) != 1 or not kinds <= {"lef", "def"}:
        fail("give two .lef files or two .def files")
    reader = read_lef if kinds == {"lef"} else read_def

    revisions = []
    for label, path in (("A", args.first), ("B", args.second)):
        try:
            with open(path) as file:
                text = file.read()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        try:
            revisions.append(reader(text, args.level))
        except ParseError as error:
            fail(f"{path}: {error}")
        describe(label, path, *revisions[-1])

    common, moved, problems = compare(*revisions)
    print(f"{common} pins in both revisions, {len(moved)} moved ({moved.count('east')} on the east edge)")
    for problem in problems:
        print(f"problem: {problem}")
    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        fail(problems[0] + more)
    print("PIN COMPARISON PASS")


if __name__ == "__main__":
    main()
