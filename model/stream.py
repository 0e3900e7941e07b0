from dataclasses import dataclass, field

from octree import occupancy_bytes

TILE_LIMIT = 1024
ENGINES = 6
HEADER_ONLY_TID = 6
MAX_SHIFT = 6


@dataclass(frozen=True)
class Settings:
    origin_x: int = 0
    origin_y: int = 0
    origin_z: int = 0
    shift: int = 0

    def __post_init__(self):
        for origin in (self.origin_x, self.origin_y, self.origin_z):
            if not 0 <= origin <= 0xFFFF:
                raise ValueError(f"origin {origin} is not a 16-bit value")
        if not 0 <= self.shift <= MAX_SHIFT:
            raise ValueError(f"shift {self.shift} is outside 0 to {MAX_SHIFT}")

    def origins(self):
        return (self.origin_x, self.origin_y, self.origin_z)


@dataclass(frozen=True)
class InputBeat:
    data: int
    user: int = 0
    last: int = 0

    def coordinates(self):
        return (self.data & 0xFFFF, (self.data >> 16) & 0xFFFF, (self.data >> 32) & 0xFFFF)

    def tile_number(self):
        return (self.data >> 48) & 0xFFFF


def point_beat(x, y, z, tile_number, user=0, last=0):
    for value in (x, y, z, tile_number):
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"field {value} is not a 16-bit value")
    data = x | (y << 16) | (z << 32) | (tile_number << 48)
    return InputBeat(data, user, last)


def packet_beats(coordinates, tile_number):
    """Beats of one packet, tuser on the first and tlast on the last."""
    count = len(coordinates)
    if count == 0:
        raise ValueError("a packet holds at least one beat")
    return [
        point_beat(x, y, z, tile_number, int(index == 0), int(index == count - 1))
        for index, (x, y, z) in enumerate(coordinates)
    ]


def split_packets(beats):
    """Packets in arrival order, as the dealer sees them from reset on.

    Beats are discarded until one carries tuser. From then on the beat after
    tlast starts a packet whatever its tuser. A packet still open at the end
    is not returned, because its header is written only at tlast.
    """
    packets = []
    current = None
    synchronized = False
    for beat in beats:
        if current is None:
            if not synchronized and not beat.user:
                continue
            synchronized = True
            current = []
        current.append(beat)
        if beat.last:
            packets.append(current)
            current = None
    return packets


# VOXELIZER

def voxelize_axis(coordinate, origin, shift):
    """(tile coordinate, tile index) of one axis, or None for a negative difference."""
    difference = coordinate - origin
    if difference < 0:
        return None
    value = difference >> shift
    return value & 0x3FF, value >> 10


def voxelize(coordinates, settings):
    """((x, y, z) tile coordinates, (x, y, z) tile index), or None."""
    axes = [
        voxelize_axis(coordinate, origin, settings.shift)
        for coordinate, origin in zip(coordinates, settings.origins())
    ]
    if None in axes:
        return None
    return tuple(axis[0] for axis in axes), tuple(axis[1] for axis in axes)


# DEALER

@dataclass
class Tile:
    number: int
    points: list = field(default_factory=list)
    kept: int = 0
    dropped: int = 0

    @property
    def overflow(self):
        return max(self.kept - TILE_LIMIT, 0)

    @property
    def header_only(self):
        return self.kept == 0

    def header(self):
        return (
            self.number
            | (min(self.kept, TILE_LIMIT) << 16)
            | (int(self.kept > TILE_LIMIT) << 27)
            | (int(self.dropped > 0) << 28)
        )


def deal(packet, settings):
    """The tile that the voxelizer and dealer make of one packet."""
    tile = Tile(packet[0].tile_number())
    reference = None
    for beat in packet:
        result = voxelize(beat.coordinates(), settings)
        if result is None:
            tile.dropped += 1
            continue
        point, index = result
        if reference is None:
            reference = index
        if index != reference:
            tile.dropped += 1
            continue
        tile.kept += 1
        if tile.kept <= TILE_LIMIT:
            tile.points.append(point)
    return tile


def deal_stream(beats, settings):
    return [deal(packet, settings) for packet in split_packets(beats)]


def next_engine(last, free):
    """Engine chosen for a packet start: the first free one after `last`, or None."""
    for step in range(1, ENGINES + 1):
        engine = (last + step) % ENGINES
        if free[engine]:
            return engine
    return None


@dataclass
class Counters:
    tiles: int = 0
    dropped: int = 0
    overflow: int = 0

    def add(self, tile):
        self.tiles = (self.tiles + 1) & 0xFFFF
        self.dropped = (self.dropped + tile.dropped) & 0xFFFF
        self.overflow = (self.overflow + tile.overflow) & 0xFFFF


def count_tiles(tiles):
    counters = Counters()
    for tile in tiles:
        counters.add(tile)
    return counters


# MERGER

@dataclass(frozen=True)
class OutputBeat:
    tid_class: int
    user: int
    last: int
    keep: int
    data: int


def output_beats(tile):
    """The tile's packet on the occupancy stream. Absent byte lanes are 0."""
    if tile.header_only:
        return [OutputBeat(HEADER_ONLY_TID, 1, 1, 0xF, tile.header())]

    payload = occupancy_bytes(tile.points)
    beats = [OutputBeat(0, 1, 0, 0xF, tile.header())]
    for start in range(0, len(payload), 4):
        chunk = payload[start:start + 4]
        data = int.from_bytes(chunk, "little")
        last = int(start + 4 >= len(payload))
        beats.append(OutputBeat(0, 0, last, (1 << len(chunk)) - 1, data))
    return beats


def load_word(point):
    x, y, z = point
    return (x << 20) | (y << 10) | z
