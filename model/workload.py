import argparse
import math
import random
import sys
from dataclasses import dataclass

from octree import LEVELS, engine_nodes, occupancy_bytes, octant
from stream import TILE_LIMIT, Settings, voxelize

BUDGET = 16384
ESTIMATE_LIMIT = BUDGET * 90 // 100

# Coordinates step 5 mm, so shift 2 gives 2 cm voxels. The sensor sits at
# coordinate 32768 in x and y and the ground at 32768 in z, and these origins
# put the sensor at the centre of its tile in x and y and the ground 2 m above
# the bottom of its tile in z.
COORDINATE_STEP = 0.005
SENSOR_COORDINATE = 32768
WORKLOAD_SETTINGS = Settings(2048, 2048, 3696, 2)


@dataclass(frozen=True)
class Scene:
    sensor_height: float = 1.8
    left_wall: float = 7.0
    right_wall: float = -9.0
    wall_height: float = 12.0
    max_range: float = 100.0
    beams: int = 64
    top_elevation: float = 2.0
    bottom_elevation: float = -24.8
    range_noise: float = 0.01


# LIDAR SAMPLING

def beam_directions(scene):
    spacing = (scene.top_elevation - scene.bottom_elevation) / (scene.beams - 1)
    elevations = [math.radians(scene.top_elevation - beam * spacing) for beam in range(scene.beams)]
    return [(math.cos(elevation), math.sin(elevation)) for elevation in elevations]


def trace(scene, horizontal, vertical, cosine, sine):
    """Slant range of the first surface a ray meets, or None."""
    direction_y = horizontal * sine
    ranges = []
    if vertical < 0:
        ranges.append(scene.sensor_height / -vertical)
    for wall in (scene.left_wall, scene.right_wall):
        if direction_y * wall > 0:
            distance = wall / direction_y
            height = scene.sensor_height + distance * vertical
            if 0 <= height <= scene.wall_height:
                ranges.append(distance)
    if not ranges:
        return None
    distance = min(ranges)
    if distance > scene.max_range:
        return None
    return distance


def quantize(metres):
    return min(max(SENSOR_COORDINATE + math.floor(metres / COORDINATE_STEP + 0.5), 0), 0xFFFF)


def tile_index(coordinates, settings):
    result = voxelize(coordinates, settings)
    return None if result is None else result[1]


def lidar_tile(rng, scene, cell, settings=WORKLOAD_SETTINGS, points=TILE_LIMIT):
    """Coordinates of `points` consecutive returns that fall in one tile.

    The sensor sweeps azimuth from a random start, firing every beam at each
    step, and the returns in the tile are kept in the order they arrive.
    `cell` is the tile's (x, y, z) offset from the sensor's own tile.
    """
    centre = tile_index((SENSOR_COORDINATE,) * 2 + (quantize(scene.sensor_height),), settings)
    target = tuple(centre[axis] + cell[axis] for axis in range(3))
    tile_metres = (1024 << settings.shift) * COORDINATE_STEP
    step = rng.uniform(0.1, 0.2)
    if cell[:2] == (0, 0):
        start = rng.uniform(0.0, 360.0)
    else:
        x = (cell[0] - 0.5 + rng.random()) * tile_metres
        y = (cell[1] - 0.5 + rng.random()) * tile_metres
        start = math.degrees(math.atan2(y, x))

    beams = beam_directions(scene)
    returns = []
    for index in range(int(360.0 / step)):
        azimuth = math.radians(start + index * step)
        cosine = math.cos(azimuth)
        sine = math.sin(azimuth)
        for horizontal, vertical in beams:
            distance = trace(scene, horizontal, vertical, cosine, sine)
            if distance is None:
                continue
            distance += rng.gauss(0.0, scene.range_noise)
            coordinates = (
                quantize(distance * horizontal * cosine),
                quantize(distance * horizontal * sine),
                quantize(scene.sensor_height + distance * vertical),
            )
            if tile_index(coordinates, settings) == target:
                returns.append(coordinates)
                if len(returns) == points:
                    return returns, step
    raise ValueError(f"tile {cell} holds fewer than {points} returns in one turn")


WORKLOAD_CELLS = [(0, 0, 0), (1, 0, 0), (-1, 0, 0)]


def lidar_workload(seed, tiles, scene=Scene()):
    """A list of (cell, azimuth step, coordinates) for each tile."""
    rng = random.Random(seed)
    workload = []
    for index in range(tiles):
        cell = WORKLOAD_CELLS[index % len(WORKLOAD_CELLS)]
        coordinates, step = lidar_tile(rng, scene, cell)
        workload.append((cell, step, coordinates))
    return workload


# CYCLE ESTIMATE

@dataclass(frozen=True)
class Costs:
    overhead: int = 13       # per multi-point node the sequencer processes
    queue_depth: int = 8
    pop_cycles: int = 2      # pop and first read of a node the emitter finishes
    emitter_limit: int = 1   # nodes up to this many points are finished by the emitter


@dataclass
class Estimate:
    points: int = 0
    voxels: int = 0
    stream_bytes: int = 0
    single: int = 0
    small: int = 0
    large: int = 0
    count_cycles: int = 0
    move_cycles: int = 0
    stall_cycles: int = 0
    overhead_cycles: int = 0
    emitter_nodes: int = 0
    emitter_node_cycles: int = 0

    @property
    def sequencer(self):
        return (self.count_cycles + self.move_cycles + self.stall_cycles
                + self.overhead_cycles + self.emitter_node_cycles)

    @property
    def cycles(self):
        return self.points + max(self.sequencer, self.stream_bytes)


def read_words(base, count):
    return (base + count - 1) // 4 - base // 4 + 1


def move_pass(node, queue_depth):
    """(read cycles, stall cycles) of a node's move pass.

    The queues are modelled without the pipeline between read and queue, and
    a read issues only while every queue has room for four points. Stall
    cycles include the issue cycles lost to full queues and the cycles the
    last write waits behind queued points after the last read.
    """
    octants = [octant(point, node.level) for point in node.points]
    cursors = []
    next_base = node.base
    for child in range(8):
        cursors.append(next_base)
        next_base += octants.count(child)

    occupancy = [0, 0, 0, 0]
    first_word = node.base // 4
    words = read_words(node.base, node.count)
    stalls = 0
    for word in range(first_word, first_word + words):
        while max(occupancy) > queue_depth - 4:
            stalls += 1
            occupancy = [max(entries - 1, 0) for entries in occupancy]
        for address in range(max(word * 4, node.base), min(word * 4 + 4, node.base + node.count)):
            child = octants[address - node.base]
            occupancy[cursors[child] % 4] += 1
            cursors[child] += 1
        occupancy = [max(entries - 1, 0) for entries in occupancy]
    return words, stalls + max(occupancy)


def estimate_tile(points, costs=Costs()):
    estimate = Estimate(points=len(points), voxels=len(set(points)), stream_bytes=len(occupancy_bytes(points)))
    nodes = engine_nodes(points)
    covered = [False] * len(nodes)
    for index, node in enumerate(nodes):
        if node.count == 1:
            estimate.single += 1
        elif node.count <= 4:
            estimate.small += 1
        else:
            estimate.large += 1

        if node.parent >= 0 and covered[node.parent]:
            covered[index] = True
            continue
        if node.count <= costs.emitter_limit:
            covered[index] = True
            estimate.emitter_nodes += 1
            estimate.emitter_node_cycles += costs.pop_cycles + read_words(node.base, node.count) - 1
            continue

        # The load counts the root's octants, so the root has no count pass.
        if index > 0:
            estimate.count_cycles += read_words(node.base, node.count)
        if node.level < LEVELS - 1:
            reads, stalls = move_pass(node, costs.queue_depth)
            estimate.move_cycles += reads
            estimate.stall_cycles += stalls
        estimate.overhead_cycles += costs.overhead
    return estimate


# REPORT

COLUMNS = ("tile", "cell", "step", "voxels", "bytes", "single", "2-4", "5+",
           "count", "move", "stall", "overhead", "emitter", "estimate")


def estimate_table(workload, costs, out):
    print(" ".join(f"{name:>8}" for name in COLUMNS), file=out)
    estimates = []
    for number, (cell, step, coordinates) in enumerate(workload):
        points = [voxelize(point, WORKLOAD_SETTINGS)[0] for point in coordinates]
        estimate = estimate_tile(points, costs)
        estimates.append(estimate)
        row = (number, "{:+d}{:+d}{:+d}".format(*cell), f"{step:.3f}", estimate.voxels, estimate.stream_bytes,
               estimate.single, estimate.small, estimate.large, estimate.count_cycles,
               estimate.move_cycles, estimate.stall_cycles, estimate.overhead_cycles,
               estimate.emitter_node_cycles, estimate.cycles)
        print(" ".join(f"{value:>8}" for value in row), file=out)
    return estimates


def report(workload, costs=Costs(), out=sys.stdout):
    """Prints node counts and the cycle estimate, and returns the largest estimate."""
    print(f"Engine cycle estimate: QUEUE_DEPTH {costs.queue_depth}, {costs.overhead} cycles of overhead "
          f"for each multi-point node, {costs.pop_cycles} cycles to pop and read a node the emitter "
          f"finishes, load one point a cycle.", file=out)
    estimates = estimate_table(workload, costs, out)
    largest = max(estimate.cycles for estimate in estimates)
    count = len(estimates)
    print(f"Mean nodes per tile: {sum(e.single for e in estimates) / count:.0f} single points, "
          f"{sum(e.small for e in estimates) / count:.0f} of 2 to 4 points, "
          f"{sum(e.large for e in estimates) / count:.0f} of 5 or more.", file=out)
    verdict = "over" if largest > ESTIMATE_LIMIT else "within"
    print(f"Largest estimate {largest} cycles, {verdict} {ESTIMATE_LIMIT} (90% of {BUDGET}).", file=out)

    if largest > ESTIMATE_LIMIT and costs.emitter_limit < 4:
        small = Costs(costs.overhead, costs.queue_depth, costs.pop_cycles, 4)
        print("With nodes of up to four points finished from registers by the emitter:", file=out)
        estimates = estimate_table(workload, small, out)
        largest_small = max(estimate.cycles for estimate in estimates)
        verdict = "over" if largest_small > ESTIMATE_LIMIT else "within"
        print(f"Largest estimate {largest_small} cycles, {verdict} {ESTIMATE_LIMIT}.", file=out)
    return largest


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Lidar workload node counts and engine cycle estimate.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--overhead", type=int, default=Costs.overhead)
    parser.add_argument("--queue-depth", type=int, default=Costs.queue_depth)
    parser.add_argument("--pop-cycles", type=int, default=Costs.pop_cycles)
    parser.add_argument("--emitter-limit", type=int, default=Costs.emitter_limit)
    options = parser.parse_args(arguments)
    if not 4 <= options.queue_depth <= 12:
        parser.error("QUEUE_DEPTH must be 4 to 12")
    costs = Costs(options.overhead, options.queue_depth, options.pop_cycles, options.emitter_limit)
    report(lidar_workload(options.seed, options.tiles), costs)


if __name__ == "__main__":
    main()
