import pytest

from stream import (HEADER_ONLY_TID, TILE_LIMIT, InputBeat, Settings, count_tiles, deal, deal_stream,
                    next_engine, output_beats, packet_beats, point_beat, split_packets, voxelize,
                    voxelize_axis)


def test_voxelize_axis():
    assert voxelize_axis(100, 100, 3) == (0, 0)
    assert voxelize_axis(99, 100, 0) is None
    assert voxelize_axis(0, 0xFFFF, 0) is None
    assert voxelize_axis(0xFFFF, 0, 0) == (1023, 63)
    assert voxelize_axis(0xFFFF, 0, 6) == (1023, 0)
    assert voxelize_axis(0x1000 + (5 << 10 | 7) * 8 + 7, 0x1000, 3) == (7, 5)


def test_settings_limits():
    with pytest.raises(ValueError):
        Settings(shift=7)
    with pytest.raises(ValueError):
        Settings(origin_x=0x10000)


def test_drops_worked_example():
    settings = Settings(100, 200, 300, 1)
    packet = packet_beats([
        (99, 300, 400),       # x below the origin
        (2148, 200, 301),     # differences (2048, 0, 1): tile (1, 0, 0), point (0, 0, 0), the reference
        (100, 200, 300),      # tile (0, 0, 0)
        (4195, 2247, 2347),   # differences (4095, 2047, 2047): tile (1, 0, 0), point (1023, 1023, 1023)
    ], 0x1234)
    tile = deal(packet, settings)
    assert tile.points == [(0, 0, 0), (1023, 1023, 1023)]
    assert (tile.kept, tile.dropped, tile.overflow) == (2, 2, 0)
    assert tile.header() == 0x1000_0000 | (2 << 16) | 0x1234


def test_reference_is_first_point_with_non_negative_differences():
    settings = Settings(1000, 1000, 1000, 0)
    packet = packet_beats([(999, 5000, 5000), (5000, 999, 5000), (3100, 1000, 1000), (1100, 1000, 1000)], 1)
    tile = deal(packet, settings)
    assert voxelize((3100, 1000, 1000), settings) == ((52, 0, 0), (2, 0, 0))
    assert tile.points == [(52, 0, 0)]
    assert tile.dropped == 3


def test_overflow():
    points = [(index % 1024, index // 1024, 0) for index in range(TILE_LIMIT + 6)]
    tile = deal(packet_beats(points, 9), Settings())
    assert len(tile.points) == TILE_LIMIT
    assert tile.points[-1] == (1023, 0, 0)
    assert tile.overflow == 6
    assert tile.header() == 9 | (TILE_LIMIT << 16) | (1 << 27)
    assert count_tiles([tile]).overflow == 6


def test_exactly_the_limit_is_no_overflow():
    points = [(index % 1024, 0, index // 1024) for index in range(TILE_LIMIT)]
    tile = deal(packet_beats(points, 3), Settings())
    assert tile.header() == 3 | (TILE_LIMIT << 16)


def test_header_only_packet():
    tile = deal(packet_beats([(5, 5, 5), (0, 9, 9)], 0xBEEF), Settings(6, 0, 0, 0))
    assert tile.header_only
    beats = output_beats(tile)
    assert len(beats) == 1
    beat = beats[0]
    assert (beat.tid_class, beat.user, beat.last, beat.keep) == (HEADER_ONLY_TID, 1, 1, 0xF)
    assert beat.data == 0x1000_0000 | 0xBEEF


def test_tile_number_comes_from_the_first_beat():
    packet = [point_beat(1, 2, 3, 0x0042, 1, 0), point_beat(1, 2, 4, 0x7777, 0, 1)]
    assert deal(packet, Settings()).number == 0x0042


def test_payload_beats_and_keep():
    tile = deal(packet_beats([(512, 0, 0), (0, 0, 1023)], 0x0209), Settings())
    beats = output_beats(tile)
    assert [(beat.user, beat.last, beat.keep) for beat in beats] == (
        [(1, 0, 0xF)] + [(0, 0, 0xF)] * 4 + [(0, 1, 0x7)])
    assert beats[0].data == (2 << 16) | 0x0209
    assert beats[1].data == 0x02020212
    assert beats[5].data == 0x00010101


def test_keep_for_every_remainder():
    # two points that part at level 9 - bit give 10 + bit bytes
    keeps = []
    for bit in range(4):
        points = [(0, 0, 0), (1 << bit, 0, 0)]
        keeps.append(output_beats(deal(packet_beats(points, 1), Settings()))[-1].keep)
    assert keeps == [0x3, 0x7, 0xF, 0x1]


def test_discard_until_tuser_then_start_after_tlast():
    beats = [
        InputBeat(1, 0, 0), InputBeat(2, 0, 1),     # remainder of a packet before reset
        InputBeat(3, 1, 0), InputBeat(4, 0, 1),
        InputBeat(5, 0, 1),                         # starts a packet without tuser
        InputBeat(6, 1, 0),                         # open at the end
    ]
    packets = split_packets(beats)
    assert [[beat.data for beat in packet] for packet in packets] == [[3, 4], [5]]


def test_counters_wrap():
    tiles = deal_stream(packet_beats([(0, 0, 0)], 1) * 3, Settings(1, 0, 0, 0))
    counters = count_tiles(tiles * 0x5556)
    assert counters.tiles == (3 * 0x5556) & 0xFFFF
    assert counters.dropped == (3 * 0x5556) & 0xFFFF


def test_next_engine_round_robin():
    assert next_engine(5, [True] * 6) == 0
    assert next_engine(2, [True, False, True, False, False, False]) == 0
    assert next_engine(0, [True, False, True, False, False, False]) == 2
    assert next_engine(3, [False] * 6) is None
