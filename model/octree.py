from dataclasses import dataclass

LEVELS = 10


def octant(point, level):
    """Child index of a level-L node: {x[9-L], y[9-L], z[9-L]}, x most significant."""
    bit = 9 - level
    x, y, z = point
    return (((x >> bit) & 1) << 2) | (((y >> bit) & 1) << 1) | ((z >> bit) & 1)


def occupancy_bytes(points):
    """Depth-first pre-order occupancy bytes of a tile, levels 0 to 9."""
    for point in points:
        if not all(0 <= value < 1024 for value in point):
            raise ValueError(f"point {point} is not a 10-bit tile coordinate")
    stream = bytearray()
    if points:
        _emit(sorted(set(points)), 0, stream)
    return bytes(stream)


def _emit(voxels, level, stream):
    children = [[] for _ in range(8)]
    for voxel in voxels:
        children[octant(voxel, level)].append(voxel)
    stream.append(sum(1 << index for index, child in enumerate(children) if child))
    if level == LEVELS - 1:
        return
    for child in children:
        if child:
            _emit(child, level + 1, stream)


@dataclass
class Node:
    level: int
    base: int
    points: list
    parent: int  # index in the node list, -1 for the root

    @property
    def count(self):
        return len(self.points)


def engine_nodes(points):
    """Nodes in the order the engine pops them, with their bank ranges.

    Duplicates are not merged here: the engine carries them down to level 9.
    The move pass is a stable partition, so a child's points keep the order
    they had in the parent, and the root's order is the load order.
    """
    nodes = []
    if points:
        _visit(list(points), 0, 0, -1, nodes)
    return nodes


def _visit(points, level, base, parent, nodes):
    index = len(nodes)
    nodes.append(Node(level, base, points, parent))
    if len(points) == 1 or level == LEVELS - 1:
        return
    children = [[] for _ in range(8)]
    for point in points:
        children[octant(point, level)].append(point)
    child_base = base
    for child in children:
        if child:
            _visit(child, level + 1, child_base, index, nodes)
        child_base += len(child)
