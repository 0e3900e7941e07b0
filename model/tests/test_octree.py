import random

import pytest

from octree import engine_nodes, occupancy_bytes, octant


def test_octant_order_is_x_y_z():
    assert octant((512, 0, 0), 0) == 4
    assert octant((0, 512, 0), 0) == 2
    assert octant((0, 0, 512), 0) == 1
    assert octant((1, 1, 0), 9) == 6


def test_chain_of_one_point():
    # root octant {1, 0, 1}, then x = 1 and y = z = 0 at every lower level
    assert occupancy_bytes([(1023, 0, 512)]).hex() == "20" + "10" * 9


def test_two_points_split_at_the_root():
    # root byte has octants 1 and 4, child 1 (the z point) comes first
    expected = "12" + "02" * 9 + "01" * 9
    assert occupancy_bytes([(512, 0, 0), (0, 0, 1023)]).hex() == expected
    assert occupancy_bytes([(0, 0, 1023), (512, 0, 0)]).hex() == expected


def test_two_points_split_at_the_last_level():
    assert occupancy_bytes([(0, 0, 0), (0, 0, 1)]).hex() == "01" * 9 + "03"


def test_duplicates_merge():
    # (5, 5, 5) and (5, 5, 4) share bits 9 to 3, differ in z bit 0
    expected = "01" * 7 + "80" + "01" + "c0"
    assert occupancy_bytes([(5, 5, 5), (5, 5, 4), (5, 5, 5), (5, 5, 5)]).hex() == expected
    assert occupancy_bytes([(5, 5, 5)] * 3) == occupancy_bytes([(5, 5, 5)])


def test_rejects_coordinates_outside_the_tile():
    with pytest.raises(ValueError):
        occupancy_bytes([(1024, 0, 0)])


def morton(point):
    code = 0
    for bit in range(9, -1, -1):
        code = (code << 3) | octant(point, 9 - bit)
    return code


def prefix_stream(points):
    """Pre-order bytes from sorted Morton codes, one byte per new prefix."""
    codes = sorted({morton(point) for point in points})
    nodes = {}
    order = []
    for code in codes:
        for level in range(10):
            prefix = code >> (3 * (10 - level))
            if (level, prefix) not in nodes:
                nodes[(level, prefix)] = 0
                order.append((level, prefix))
            nodes[(level, prefix)] |= 1 << ((code >> (3 * (9 - level))) & 7)
    return bytes(nodes[key] for key in order)


@pytest.mark.parametrize("seed", range(20))
def test_matches_morton_prefix_order(seed):
    rng = random.Random(seed)
    spread = rng.choice((4, 64, 1024))
    centre = [rng.randrange(1024 - spread + 1) for _ in range(3)]
    points = [tuple(value + rng.randrange(spread) for value in centre) for _ in range(rng.randint(1, 300))]
    assert occupancy_bytes(points) == prefix_stream(points)


def test_byte_count_bounds():
    rng = random.Random(7)
    points = [tuple(rng.randrange(1024) for _ in range(3)) for _ in range(100)]
    count = len(occupancy_bytes(points))
    assert 10 <= count <= 10 * len(set(points))


def test_engine_nodes_keep_duplicates_and_bases():
    points = [(0, 0, 1), (512, 0, 0), (0, 0, 1), (0, 0, 0)]
    nodes = engine_nodes(points)
    summary = [(node.level, node.base, node.count) for node in nodes]
    assert summary[:2] == [(0, 0, 4), (1, 0, 3)]
    assert summary[-1] == (1, 3, 1)
    assert nodes[1].points == [(0, 0, 1), (0, 0, 1), (0, 0, 0)]
    # the duplicate pair stays a two-point node down to level 9
    assert [node.count for node in nodes if node.level == 9] == [3]
    assert len(nodes) == 11
