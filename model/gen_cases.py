import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import ring as ring_model
from octree import occupancy_bytes
from stream import Settings, count_tiles, deal_stream, load_word, output_beats, packet_beats, point_beat
from workload import WORKLOAD_SETTINGS, Costs, estimate_tile, lidar_workload, report

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
SEED = 1


@dataclass
class Case:
    name: str
    purpose: str
    settings: Settings = Settings()
    settings_b: Settings = None
    beats: list = field(default_factory=list)


# POINT HELPERS

def raw_point(point, index, settings, rng):
    """Input coordinates that voxelize to `point` in the tile of `index`."""
    coordinates = []
    for value, tile, origin in zip(point, index, settings.origins()):
        low_bits = rng.randrange(1 << settings.shift)
        coordinate = origin + (((tile << 10) | value) << settings.shift) + low_bits
        if not 0 <= coordinate <= 0xFFFF:
            raise ValueError(f"point {point} in tile {index} does not fit 16 bits")
        coordinates.append(coordinate)
    return tuple(coordinates)


def scan_line(rng, count, duplicates=0.1):
    """Tile points along a wandering line, with some points repeated."""
    point = [rng.randrange(1024) for _ in range(3)]
    direction = [rng.choice((-3, -2, -1, 0, 1, 2, 3)) for _ in range(3)]
    points = []
    while len(points) < count:
        if points and rng.random() < duplicates:
            points.append(points[-1])
            continue
        if rng.random() < 0.05:
            direction = [rng.choice((-3, -2, -1, 0, 1, 2, 3)) for _ in range(3)]
        point = [min(max(value + step + rng.choice((-1, 0, 0, 1)), 0), 1023)
                 for value, step in zip(point, direction)]
        points.append(tuple(point))
    return points


def stamp_numbers(beats, rng):
    """Fills the tile-number field of every beat but the first of a packet with noise."""
    stamped = []
    first = True
    for beat in beats:
        data = beat.data
        if not first:
            data = (data & 0x0000_FFFF_FFFF_FFFF) | (rng.randrange(1 << 16) << 48)
        stamped.append(type(beat)(data, beat.user, beat.last))
        first = bool(beat.last)
    return stamped


def tile_beats(points, number, settings, rng, index=(0, 0, 0)):
    return packet_beats([raw_point(point, index, settings, rng) for point in points], number)


# CASES

def workload_case():
    case = Case("workload", "Twelve sustained 1,024-point lidar tiles, for throughput and power activity.",
                WORKLOAD_SETTINGS)
    for number, (_, _, coordinates) in enumerate(lidar_workload(SEED, 12)):
        case.beats += packet_beats(coordinates, 0x0100 + number)
    return case


def corners_case():
    settings = Settings(0x1000, 0x2000, 0x3000, 1)
    rng = random.Random(SEED + 2)
    case = Case("corners", "Limits of the voxelizer and the dealer.", settings)
    beats = []

    def add(points, index=(0, 0, 0)):
        beats.extend(tile_beats(points, 0x0200 + count_packets(beats), settings, rng, index))

    def add_raw(coordinates):
        beats.extend(packet_beats(coordinates, 0x0200 + count_packets(beats)))

    below_x = settings.origin_x - 1
    below_z = settings.origin_z - 1

    # one point, and two points parted at the root
    add([(1023, 0, 512)], (2, 5, 1))
    add([(512, 0, 0), (0, 0, 1023)])

    # 1,024 and 1,025 kept points
    add([tuple(rng.randrange(1024) for _ in range(3)) for _ in range(1024)], (1, 1, 1))
    add(scan_line(rng, 1025), (0, 3, 0))

    # identical points, points all in octant 7 at levels 0 to 2, the tile's eight corners
    add([(300, 301, 302)] * 1024)
    add([(0x380 | rng.randrange(128), 0x380 | rng.randrange(128), 0x380 | rng.randrange(128))
         for _ in range(200)], (4, 0, 2))
    add([(x, y, z) for x in (0, 1023) for y in (0, 1023) for z in (0, 1023)], (3, 3, 3))

    # every point below the origin, as one beat and as several
    add_raw([(below_x, settings.origin_y, settings.origin_z)])
    add_raw([(below_x, settings.origin_y + 5, settings.origin_z + 9),
             (settings.origin_x, 0, settings.origin_z),
             (settings.origin_x + 40, settings.origin_y + 40, below_z)])

    # a first point below the origin, then good points of tile (1, 0, 2)
    good = scan_line(rng, 20)
    coordinates = [(below_x, settings.origin_y + 10, settings.origin_z + 10)]
    coordinates += [raw_point(point, (1, 0, 2), settings, rng) for point in good]
    add_raw(coordinates)

    # mixed drops: negative differences and neighbouring tiles between good points
    index = (2, 1, 3)
    coordinates = []
    neighbours = [(1, 1, 3), (3, 1, 3), (2, 0, 3), (2, 2, 3), (2, 1, 2), (2, 1, 4)]
    for number, point in enumerate(scan_line(rng, 40)):
        coordinates.append(raw_point(point, index, settings, rng))
        if number % 4 == 1:
            coordinates.append(raw_point(point, neighbours[(number // 4) % len(neighbours)], settings, rng))
        if number % 7 == 3:
            good_point = raw_point(point, index, settings, rng)
            coordinates.append((good_point[0], good_point[1], below_z) if number % 2 else
                               (below_x, good_point[1], good_point[2]))
    add_raw(coordinates)

    # overflow with drops on either side of the 1,024th kept point
    coordinates = []
    for number, point in enumerate(scan_line(rng, 1030)):
        coordinates.append(raw_point(point, (0, 0, 0), settings, rng))
        if number in (10, 500, 1022, 1023, 1026):
            coordinates.append((below_x, settings.origin_y, settings.origin_z))
    add_raw(coordinates)

    # the largest differences: the origin itself and the top of the coordinate range
    add_raw([(0xFFFF, 0xFFFF, 0xFFFF), (0xFFFE, 0xFFFF, 0xF800), (0xF800, 0xF801, 0xFFFF)])
    add_raw([settings.origins(), (settings.origin_x + 1, settings.origin_y, settings.origin_z)])

    # duplicates in pairs and runs
    points = scan_line(rng, 30, duplicates=0.0)
    add([point for point in points for _ in range(1 + points.index(point) % 3)], (1, 2, 0))

    case.beats = stamp_numbers(beats, rng)
    return case


def count_packets(beats):
    return sum(beat.last for beat in beats)


def one_point_case():
    rng = random.Random(SEED + 3)
    case = Case("one_point", "Forty back-to-back one-point packets at the default settings.")
    for number in range(40):
        case.beats.append(point_beat(rng.randrange(1 << 16), rng.randrange(1 << 16), rng.randrange(1 << 16),
                                     0x0300 + number, 1, 1))
    return case


def settings_case():
    settings_a = Settings(0x0800, 0x1000, 0x1800, 1)
    settings_b = Settings(0x07F0, 0x0FE8, 0x17F4, 2)
    rng = random.Random(SEED + 4)
    case = Case("settings", "Tiles valid under both setting sets, for a commit of the second set while "
                            "packets flow.",
                settings_a, settings_b)
    for number in range(24):
        points = scan_line(rng, rng.randint(4, 48))
        case.beats += tile_beats(points, 0x0400 + number, settings_a, rng)
    return case


def random_case():
    rng = random.Random(SEED + 5)
    case = Case("random", "Thirty small tiles at the default settings, for back-pressure and reset runs.")
    for number in range(30):
        points = scan_line(rng, rng.randint(1, 64), duplicates=0.15)
        case.beats += tile_beats(points, 0x0500 + number, case.settings, rng, (rng.randrange(64), 0, 7))
    return case


def resync_case():
    rng = random.Random(SEED + 6)
    case = Case("resync", "Run right after a core reset. The beats before the first tuser are discarded, "
                          "and a packet after tlast starts whatever its tuser.")
    beats = [point_beat(rng.randrange(1 << 16), rng.randrange(1 << 16), rng.randrange(1 << 16), 0x06F0 + number,
                        0, int(number in (3, 5)))
             for number in range(6)]
    for number in range(8):
        points = scan_line(rng, rng.randint(1, 12))
        packet = tile_beats(points, 0x0600 + number, case.settings, rng)
        if number % 2:
            first = packet[0]
            packet[0] = type(first)(first.data, 0, first.last)
        beats += packet
    case.beats = beats
    return case


def conflict_case():
    rng = random.Random(SEED + 7)
    case = Case("conflict", "Octants interleaved so that all four lanes of a read meet one bank.")

    # octant (i >> 3L) & 7 at levels 0 to 2 and bit 9 of i at level 3
    points = []
    for number in range(1024):
        x = y = z = 0
        for level in range(4):
            octant = (number >> (3 * level)) & 7
            bit = 9 - level
            x |= ((octant >> 2) & 1) << bit
            y |= ((octant >> 1) & 1) << bit
            z |= (octant & 1) << bit
        points.append((x, y, z))
    case.beats += tile_beats(points, 0x0700, case.settings, rng)

    sixteen = [(0, (octant >> 1) & 1, octant & 1) for _ in range(4) for octant in range(4)]
    sixteen = [(x, y << 9, z << 9 | number) for number, (x, y, z) in enumerate(sixteen)]
    case.beats += tile_beats(sixteen, 0x0701, case.settings, rng)

    eight_ways = [((octant >> 2) << 9 | number, ((octant >> 1) & 1) << 9, (octant & 1) << 9)
                  for number in range(16) for octant in range(8)]
    case.beats += tile_beats(eight_ways, 0x0702, case.settings, rng)
    return case


# RING

def ring_cycles():
    """Ring input as (valid, data, reset) per cycle, with idle cycles between frames."""
    frames = []

    def write(hop, address, data):
        frames.append(ring_model.frame(hop, address, data, True))

    def read(hop, address):
        frames.append(ring_model.frame(hop, address, 0x5A))

    # identities and reset values of every node
    for hop in range(ring_model.NODES):
        read(hop, ring_model.IDENTITY)
    for address in [*range(0x00, 0x07), *range(0x09, 0x11), 0x16, 0x17, 0x20, 0x7F]:
        read(0, address)
    for address in (0x00, 0x01, 0x09, 0x0C, 0x0D, 0x0F, 0x10, 0x11):
        read(3, address)

    # shadow writes, read back before and after commit
    for address, data in enumerate((0x34, 0x12, 0xCD, 0xAB, 0x01, 0x80)):
        write(0, address, data)
    write(0, 0x06, 0xFF)
    for address in list(range(0x00, 0x07)) + list(range(0x10, 0x17)):
        read(0, address)
    write(0, ring_model.COMMIT, 0x00)
    for address in range(0x10, 0x17):
        read(0, address)
    write(0, 0x06, 0x0B)
    read(0, 0x06)
    read(0, 0x16)

    # engine enable through its own commit
    write(4, 0x00, 0xFE)
    read(4, 0x00)
    read(4, 0x10)
    write(4, ring_model.COMMIT, 0x00)
    read(4, 0x10)
    read(5, 0x10)
    write(4, 0x00, 0x01)
    write(4, ring_model.COMMIT, 0x00)
    read(4, 0x10)

    # writes that change nothing
    write(0, ring_model.IDENTITY, 0x00)
    write(0, 0x09, 0x77)
    write(0, 0x16, 0x05)
    write(2, 0x05, 0x99)
    write(6, 0x10, 0x00)
    read(0, ring_model.IDENTITY)
    read(0, 0x09)
    read(0, 0x16)
    read(2, 0x05)
    read(6, 0x10)

    # frames past the last node and frames already served
    for hop in (7, 9, 0x80, 0xFE, 0xFF):
        read(hop, ring_model.IDENTITY)

    # a node acts only after ring_in_valid has been low for a cycle
    cycles = [(0, 0, 0)] * 4
    for frame_bytes in frames:
        cycles += [(1, value, 0) for value in frame_bytes]
        cycles += [(0, 0, 0)] * 2

    # two frames with no idle cycle: the second passes through unchanged
    cycles += [(1, value, 0) for value in ring_model.frame(1, 0x00, 0x00, True) + ring_model.frame(0, 0x0F)]
    cycles += [(0, 0, 0)] * 2
    cycles += [(1, value, 0) for value in ring_model.frame(1, 0x00)]
    cycles += [(0, 0, 0)] * 2

    # a ring reset in the middle of traffic returns every register to its default
    cycles += [(1, value, 0) for value in ring_model.frame(0, 0x02, 0x66, True)]
    cycles += [(0, 0, 0)]
    cycles += [(1, value, 0) for value in ring_model.frame(0, ring_model.COMMIT, 0x00, True)]
    cycles += [(0, 0, 0)]
    cycles += [(1, value, 0) for value in ring_model.frame(6, 0x0F)]
    cycles += [(0, 0, 1)] * 4 + [(0, 0, 0)] * 4
    tail = []
    for hop, address in ((0, 0x02), (0, 0x12), (0, 0x06), (0, 0x16), (5, 0x00), (5, 0x10), (6, 0x0F)):
        tail += [(1, value, 0) for value in ring_model.frame(hop, address)] + [(0, 0, 0)] * 2
    cycles += tail + [(0, 0, 0)] * ring_model.NODES
    return cycles


def ring_files():
    cycles = ring_cycles()
    outputs = ring_model.Ring().run(cycles)
    ring_in = [f"{(reset << 1) | valid:X}{data:02X}" for valid, data, reset in cycles] + ["F00"]
    expected = [f"{valid:X}{data if valid else 0:02X}" for valid, data in outputs] + ["F00"]
    return {"ring/ring_in.hex": ring_in, "ring/ring_expected.hex": expected}


# FILES

def input_lines(beats):
    return [f"{(beat.user << 1) | beat.last:X}{beat.data:016X}" for beat in beats] + ["F" + "0" * 16]


def expected_lines(tiles):
    lines = []
    for tile in tiles:
        for beat in output_beats(tile):
            lines.append(f"{beat.tid_class:X}{(beat.user << 1) | beat.last:X}{beat.keep:X}0{beat.data:08X}")
    return lines + ["F" + "0" * 11]


def settings_lines(settings):
    return [f"{value:04X}" for value in (*settings.origins(), settings.shift)]


def engine_lines(tiles):
    loads = []
    payload = []
    for tile in tiles:
        if tile.header_only:
            continue
        for number, point in enumerate(tile.points):
            loads.append(f"{int(number == len(tile.points) - 1):X}{load_word(point):08X}")
        stream = occupancy_bytes(tile.points)
        for number, value in enumerate(stream):
            payload.append(f"{int(number == len(stream) - 1):X}{value:02X}")
    return loads + ["F" + "0" * 8], payload + ["F00"]


def case_files(case):
    tiles = deal_stream(case.beats, case.settings)
    numbers = [tile.number for tile in tiles]
    if len(set(numbers)) != len(numbers):
        raise ValueError(f"case {case.name} repeats a tile number")
    counters = count_tiles(tiles)
    loads, payload = engine_lines(tiles)
    files = {
        "input.hex": input_lines(case.beats),
        "settings.hex": settings_lines(case.settings),
        "expected.hex": expected_lines(tiles),
        "counters.hex": [f"{value:04X}" for value in (counters.tiles, counters.dropped, counters.overflow)],
        "load.hex": loads,
        "bytes.hex": payload,
    }
    if case.settings_b is not None:
        tiles_b = deal_stream(case.beats, case.settings_b)
        for tile, tile_b in zip(tiles, tiles_b):
            if output_beats(tile) == output_beats(tile_b):
                raise ValueError(f"tile {tile.number:04X} looks the same under both setting sets")
        if count_tiles(tiles_b) != counters:
            raise ValueError(f"case {case.name} counts differently under its second setting set")
        files["settings_b.hex"] = settings_lines(case.settings_b)
        files["expected_b.hex"] = expected_lines(tiles_b)
    return {f"{case.name}/{name}": lines for name, lines in files.items()}, tiles


README_HEAD = f"""\
Test cases
==========

Every file in this folder is generated from the reference model by
``{COMMAND}``, and ``{COMMAND} --check`` fails if a
file here differs from what the model gives. Edit the generator rather than
the files.

Each case is a folder that the testbench reads with ``$readmemh``. Files hold
one value a line in hexadecimal, and a list whose length varies ends with a
line whose first digit is F.

The ``flow`` and ``scripts`` folders are not generated: they are project
files of their own, and the generator leaves them alone. They hold bad and good inputs for the flow's own checks
and for the project's scripts (``make oland_oct-faults`` and ``make
script-tests``), each of which must stop on its bad input.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - content
   * - ``input.hex``
     - 17 digits
     - one input beat: digit 0 is {{2'b00, tuser, tlast}}, then ``s_pts_tdata[63:0]``
   * - ``settings.hex``
     - 4 digits
     - four lines: origin x, origin y, origin z and shift
   * - ``settings_b.hex``
     - 4 digits
     - a second setting set, where the case has one
   * - ``expected.hex``
     - 12 digits
     - one output beat: [47:44] TID class, [43:40] {{2'b00, tuser, tlast}}, [39:36] tkeep, [35:32] 0, [31:0] tdata
   * - ``expected_b.hex``
     - 12 digits
     - the same tiles under ``settings_b.hex``
   * - ``counters.hex``
     - 4 digits
     - ``TILES``, ``DROPPED`` and ``OVERFLOW`` after the whole case, with no core reset
   * - ``load.hex``
     - 9 digits
     - one engine load beat: digit 0 is {{3'b000, ld_last}}, then ``ld_data`` in 8 digits
   * - ``bytes.hex``
     - 3 digits
     - one engine occupancy byte: digit 0 is {{3'b000, oc_last}}, then ``oc_data``

Expected beats are listed tile by tile in input order. The TID class is 0 for
a tile with points, whose engine depends on timing, and 6 for a header-only
packet. Tile numbers are unique within a case, so a checker matches each
output packet to its tile by the header's tile number and checks that the
beats of one TID arrive in order. Byte lanes outside ``tkeep`` are written as
0 and carry no meaning. The settings are committed through the ring before
the first packet, and a case at the default settings needs no ring access. In
a case with ``settings_b.hex`` every tile must match its beats in either
``expected.hex`` or ``expected_b.hex``, and no tile looks the same under both
sets.

``load.hex`` and ``bytes.hex`` give the same tiles at the engine ports, for a
testbench of ``oct_engine`` alone: the points that the dealer passes on, and
the bytes that the engine must return. Header-only packets do not appear.

The ``ring`` folder holds a register ring case instead, which covers hop
counts, both register maps, commits and a ring reset in mid-traffic.
``ring_in.hex`` gives one ``ring_clk`` cycle a line in three digits: digit 0
is {{2'b00, reset, ring_in_valid}}, where reset means ``ring_rst_n`` is low in
that cycle, then ``ring_in_data``. ``ring_expected.hex`` gives
``ring_out_valid`` and ``ring_out_data`` in the same cycle, with the data
written as 0 where valid is 0. The case reads no busy bit, because the
handshake timing decides it, and it needs no point traffic. It commits new
settings and disables engine 3 for a while, and it ends with the default
settings.

.. list-table::
   :header-rows: 1

   * - case
     - tiles
     - input beats
     - output beats
     - settings
     - purpose
"""


def readme(summaries):
    lines = README_HEAD.splitlines()
    for name, tiles, beats, outputs, settings, purpose in summaries:
        lines += [f"   * - ``{name}``", f"     - {tiles}", f"     - {beats}", f"     - {outputs}",
                  f"     - {settings}", f"     - {purpose}"]
    return lines


def describe(settings):
    text = "origin {:04X} {:04X} {:04X} (hex), shift {}".format(*settings.origins(), settings.shift)
    return "default" if settings == Settings() else text


def build(out=sys.stdout):
    cases = [workload_case(), corners_case(), one_point_case(), settings_case(), random_case(),
             resync_case(), conflict_case()]
    files = {}
    summaries = []
    print(f"{'case':>10} {'tiles':>6} {'beats in':>9} {'beats out':>9} {'engine cycles':>14}", file=out)
    for case in cases:
        case_text, tiles = case_files(case)
        files.update(case_text)
        output_count = len(case_text[f"{case.name}/expected.hex"]) - 1
        settings = describe(case.settings)
        if case.settings_b is not None:
            settings += "; second set " + describe(case.settings_b)
        summaries.append((case.name, len(tiles), len(case.beats), output_count, settings, case.purpose))
        cycles = sum(estimate_tile(tile.points, Costs(emitter_limit=4)).cycles
                     for tile in tiles if not tile.header_only)
        print(f"{case.name:>10} {len(tiles):>6} {len(case.beats):>9} {output_count:>9} {cycles:>14}", file=out)
    print("Engine cycles are the model's estimate summed over the case's tiles, with nodes of up to four "
          "points finished by the emitter.", file=out)
    files.update(ring_files())
    files["README.rst"] = readme(summaries)

    print(file=out)
    report(lidar_workload(SEED, 12), out=out)
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


# The flow's and scripts' inputs are project files, not the model's output.
NOT_GENERATED = ("flow", "scripts")


def existing_files(folder):
    if not folder.exists():
        return {}
    found = {}
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and name.split("/")[0] not in NOT_GENERATED:
            found[name] = path
    return found


def check_files(files, folder):
    """Differences between the generated files and a case folder, one line each."""
    present = existing_files(folder)
    problems = [f"missing {name}" for name in files if name not in present]
    problems += [f"not generated {name}" for name in present if name not in files]
    problems += [f"differs {name}" for name, text in files.items()
                 if name in present and present[name].read_text() != text]
    return problems


def write_files(files, folder):
    for name, path in existing_files(folder).items():
        if name not in files:
            path.unlink()
    for name, text in files.items():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Generates the test cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="fail if the files differ from the model")
    parser.add_argument("--out", type=Path, default=CASES, help="case folder")
    options = parser.parse_args(arguments)

    files = build()
    if options.check:
        problems = check_files(files, options.out)
        for problem in problems:
            print(f"CHECK FAIL: {problem}")
        if problems:
            print(f"{len(problems)} files differ from the model in {options.out}; run {COMMAND}.")
            return 1
        print(f"CHECK PASS: {len(files)} files in {options.out} match the model.")
        return 0

    write_files(files, options.out)
    print(f"Wrote {len(files)} files to {options.out}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
