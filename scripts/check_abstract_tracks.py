import argparse
import math
import re
import sys
from decimal import Decimal, InvalidOperation

# Oland-OCT integration notes, section Routing over the block
LAYER = "M7"
FIRST_TRACK = Decimal("0.016")
RESERVED_EVERY = 3


class ParseError(Exception):
    pass


def fail(text):
    print(f"ABSTRACT TRACKS FAIL: {text}")
    sys.exit(1)


def number(token, where):
    try:
        return Decimal(token)
    except InvalidOperation:
        raise ParseError(f"{where}: '{token}' is not a number")


def show(value):
    return f"{value.normalize():f}"


# TECHNOLOGY LEF
# Quoted property strings hold WIDTH and PITCH keywords of their own, so they
# are blanked before the layer's statements are read.
def read_layer(text, layer):
    text = re.sub(r'"[^"]*"', '""', re.sub(r"#.*", "", text))
    body = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.M | re.S)
    if not body:
        raise ParseError(f"no LAYER {layer}")
    values = {}
    for statement in body.group(1).split(";"):
        words = statement.split()
        if words and words[0] in ("WIDTH", "PITCH") and words[0] not in values:
            if len(words) != 2:
                raise ParseError(f"LAYER {layer}: {' '.join(words)} is not understood")
            values[words[0]] = number(words[1], f"LAYER {layer} {words[0]}")
    for keyword in ("WIDTH", "PITCH"):
        if keyword not in values:
            raise ParseError(f"LAYER {layer} has no {keyword}")
    return values["WIDTH"], values["PITCH"]


# ABSTRACT
def read_abstract(text, macro):
    tokens = re.sub(r"#.*", "", text).split()
    position = 0

    def take(where):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"file ends inside {where}")
        position += 1
        return tokens[position - 1]

    def statement(where):
        words = []
        while (word := take(where)) != ";":
            words.append(word)
        return words

    def geometry(where, owner, shapes):
        layer = None
        while (token := take(where)) != "END":
            if token == "LAYER":
                words = statement(where)
                if not words:
                    raise ParseError(f"{where}: LAYER without a name")
                layer = words[0]
            elif token == "RECT":
                values = statement(where)
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise ParseError(f"{where}: RECT {' '.join(values)} is not understood")
                x1, y1, x2, y2 = (number(value, where) for value in values)
                shapes.append((owner, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif token in ("CLASS", "WIDTH"):
                statement(where)
            else:
                raise ParseError(f"{where}: {token} is not handled")

    while position < len(tokens) and tokens[position:position + 2] != ["MACRO", macro]:
        position += 1
    if position >= len(tokens):
        raise ParseError(f"no MACRO {macro}")
    position += 2

    size = None
    shapes = []
    while True:
        token = take(f"MACRO {macro}")
        if token == "END":
            if take(f"MACRO {macro}") != macro:
                raise ParseError(f"MACRO {macro} is closed by another name")
            break
        if token == "SIZE":
            words = statement("SIZE")
            if len(words) != 3 or words[1] != "BY":
                raise ParseError(f"SIZE {' '.join(words)} is not understood")
            size = (number(words[0], "SIZE"), number(words[2], "SIZE"))
        elif token == "ORIGIN":
            words = statement("ORIGIN")
            if len(words) != 2 or any(number(word, "ORIGIN") for word in words):
                raise ParseError(f"ORIGIN {' '.join(words)} is not handled")
        elif token == "OBS":
            geometry("OBS", "OBS", shapes)
        elif token == "PIN":
            name = take("PIN")
            where = f"PIN {name}"
            while (token := take(where)) != "END":
                if token == "PORT":
                    geometry(where, where, shapes)
                else:
                    statement(where)
            if take(where) != name:
                raise ParseError(f"{where} is closed by another name")
        else:
            statement(f"MACRO {macro}")

    if size is None:
        raise ParseError(f"MACRO {macro} has no SIZE")
    return size, shapes


# RESERVED TRACKS
def covered_tracks(shape, half_width, step):
    _, _, x1, _, x2, _ = shape
    first = max(0, math.floor((x1 - half_width - FIRST_TRACK) / step))
    last = math.ceil((x2 + half_width - FIRST_TRACK) / step)
    centres = (FIRST_TRACK + index * step for index in range(first, last + 1))
    return [centre for centre in centres if x2 > centre - half_width and x1 < centre + half_width]


# Distance from the nearest reserved track's centre to the shape's edge
def clearance(shape, step):
    _, _, x1, _, x2, _ = shape
    gaps = [FIRST_TRACK + max(0, math.ceil((x2 - FIRST_TRACK) / step)) * step - x2]
    below = math.floor((x1 - FIRST_TRACK) / step)
    if below >= 0:
        gaps.append(x1 - FIRST_TRACK - below * step)
    return min(gaps)


def main():
    parser = argparse.ArgumentParser(
        description=f"Check that a LEF abstract leaves every reserved {LAYER} track free of obstructions and pins.")
    parser.add_argument("--tech-lef", required=True, help=f"technology LEF that gives the {LAYER} width and pitch")
    parser.add_argument("--macro", default="oland_oct", help="macro name, oland_oct unless given")
    parser.add_argument("abstract", help="LEF abstract")
    args = parser.parse_args()

    texts = {}
    for path in (args.tech_lef, args.abstract):
        try:
            with open(path) as file:
                texts[path] = file.read()
        except (OSError, UnicodeDecodeError) as error:
            fail(f"cannot read {path}: {error}")
    try:
        width, pitch = read_layer(texts[args.tech_lef], LAYER)
    except ParseError as error:
        fail(f"{args.tech_lef}: {error}")
    try:
        (size_x, size_y), shapes = read_abstract(texts[args.abstract], args.macro)
    except ParseError as error:
        fail(f"{args.abstract}: {error}")

    half_width = width / 2
    step = pitch * RESERVED_EVERY
    tracks = int((size_x - FIRST_TRACK) // step) + 1 if size_x >= FIRST_TRACK else 0
    layer_shapes = [shape for shape in shapes if shape[1] == LAYER]
    pin_shapes = sum(1 for shape in layer_shapes if shape[0] != "OBS")
    print(f"{args.abstract}: MACRO {args.macro} {show(size_x)} x {show(size_y)} um, {tracks} reserved {LAYER} tracks "
          f"at x = {show(FIRST_TRACK)} + j x {show(step)} um, each {show(width)} um wide, "
          f"{len(layer_shapes)} {LAYER} shapes ({pin_shapes} in pins, {len(layer_shapes) - pin_shapes} in OBS)")
    if tracks == 0:
        fail(f"{args.abstract}: the outline holds no reserved track")
    if not layer_shapes:
        fail(f"{args.abstract}: no {LAYER} shape, so the top's own {LAYER} metal is missing")

    offending = 0
    for shape in layer_shapes:
        centres = covered_tracks(shape, half_width, step)
        if centres:
            offending += 1
            owner, layer, x1, y1, x2, y2 = shape
            where = f"x = {show(centres[0])} um" if len(centres) == 1 else \
                f"x = {show(centres[0])} to {show(centres[-1])} um"
            print(f"{owner} {layer} ({show(x1)} {show(y1)}) ({show(x2)} {show(y2)}) covers "
                  f"{len(centres)} reserved track{'s' if len(centres) > 1 else ''}, {where}")
    if offending:
        fail(f"{offending} of {len(layer_shapes)} {LAYER} shapes cover reserved tracks in {args.abstract}")

    spacing = min(clearance(shape, step) for shape in layer_shapes) - half_width
    print(f"ABSTRACT TRACKS PASS: {tracks} reserved {LAYER} tracks clear of {len(layer_shapes)} shapes, "
          f"the nearest {show(spacing * 1000)} nm from a reserved track's wire")


if __name__ == "__main__":
    main()
