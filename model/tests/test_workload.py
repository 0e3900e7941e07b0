import random

import pytest

from octree import Node
from stream import deal, packet_beats
from workload import (WORKLOAD_SETTINGS, Costs, Scene, estimate_tile, lidar_tile, lidar_workload, move_pass,
                      read_words)


def test_read_words_count_alignment():
    assert read_words(0, 4) == 1
    assert read_words(3, 2) == 2
    assert read_words(1, 4) == 2
    assert read_words(5, 1) == 1
    assert read_words(2, 1024) == 257


def interleaved_node():
    # octants 0, 1, 2, 3 repeating: cursors 0, 4, 8 and 12 send every lane of word w to bank w
    points = [(0, (octant >> 1) << 9, (octant & 1) << 9 | number)
              for number, octant in enumerate([0, 1, 2, 3] * 4)]
    return Node(0, 0, points, -1)


def test_move_pass_with_four_lanes_on_one_bank():
    assert move_pass(interleaved_node(), 8) == (4, 3)
    assert move_pass(interleaved_node(), 4) == (4, 12)


def test_move_pass_without_conflicts():
    node = Node(3, 2, [(0, 0, number) for number in range(16)], -1)
    assert move_pass(node, 4) == (5, 0)


def test_estimate_of_the_two_point_tile():
    estimate = estimate_tile([(512, 0, 0), (0, 0, 1023)])
    assert (estimate.single, estimate.small, estimate.large) == (2, 1, 0)
    assert (estimate.count_cycles, estimate.move_cycles, estimate.stall_cycles) == (0, 1, 0)
    assert estimate.overhead_cycles == 13
    assert estimate.emitter_node_cycles == 4
    assert estimate.stream_bytes == 19
    assert estimate.cycles == 2 + 19


def test_estimate_of_identical_points():
    estimate = estimate_tile([(7, 7, 7)] * 4)
    assert (estimate.single, estimate.small, estimate.large) == (0, 10, 0)
    assert estimate.count_cycles == 9
    assert estimate.move_cycles == 9
    assert estimate.overhead_cycles == 130
    assert estimate.cycles == 4 + 9 + 9 + 130

    small = estimate_tile([(7, 7, 7)] * 4, Costs(emitter_limit=4))
    assert small.sequencer == 2
    assert small.cycles == 4 + 10


def test_overhead_is_a_parameter():
    points = [(number, 0, 0) for number in range(40)]
    base = estimate_tile(points, Costs(overhead=13))
    more = estimate_tile(points, Costs(overhead=20))
    multi_point = base.small + base.large
    assert more.cycles - base.cycles == 7 * multi_point


def test_lidar_tile_is_one_tile_in_return_order():
    rng = random.Random(3)
    coordinates, step = lidar_tile(rng, Scene(), (1, 0, 0), points=300)
    assert 0.1 <= step <= 0.2
    tile = deal(packet_beats(coordinates, 1), WORKLOAD_SETTINGS)
    assert tile.kept == 300
    assert tile.dropped == 0


def test_lidar_workload_is_deterministic():
    first = lidar_workload(11, 2)
    assert first == lidar_workload(11, 2)
    assert first != lidar_workload(12, 2)
    assert all(len(coordinates) == 1024 for _, _, coordinates in first)


def test_tile_too_sparse_is_refused():
    with pytest.raises(ValueError):
        lidar_tile(random.Random(1), Scene(max_range=5.0), (1, 0, 0), points=10)
