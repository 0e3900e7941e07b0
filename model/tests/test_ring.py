import pytest

from ring import (COMMIT, ENGINE_ID, SNAPSHOT, TOP_ID, CoreSettings, Ring, TopRegisters, frame)
from stream import Counters, Settings

IDLE = (0, 0, 0)


def send(ring, *frames, gap=2):
    """Sends frames with `gap` idle cycles between them and returns the valid output bytes."""
    cycles = [IDLE]
    for bytes_of_frame in frames:
        cycles += [(1, value, 0) for value in bytes_of_frame] + [IDLE] * gap
    cycles += [IDLE] * 8
    return [data for valid, data in ring.run(cycles) if valid]


def read(ring, hop, address):
    output = send(ring, frame(hop, address, 0x5A))
    assert output[:2] == [0xFF, address]
    return output[2]


def write(ring, hop, address, data):
    assert send(ring, frame(hop, address, data, True)) == [0xFF, 0x80 | address, data]


def test_seven_cycles_through_the_ring():
    ring = Ring()
    cycles = [IDLE, (1, 0, 0), (1, 0x0F, 0), (1, 0x00, 0)] + [IDLE] * 10
    outputs = ring.run(cycles)
    assert [index for index, (valid, _) in enumerate(outputs) if valid] == [8, 9, 10]
    assert [data for _, data in outputs[8:11]] == [0xFF, 0x0F, TOP_ID]


@pytest.mark.parametrize("hop", range(7))
def test_hop_count_selects_one_node(hop):
    ring = Ring()
    assert read(ring, hop, 0x0F) == (TOP_ID if hop == 0 else ENGINE_ID)
    write(ring, hop, 0x00, 0xA0)
    assert ring.top.shadow[0] == (0xA0 if hop == 0 else 0)
    assert [engine.shadow[0] for engine in ring.engines] == [int(engine + 1 != hop) for engine in range(6)]


def test_frames_that_find_no_node():
    ring = Ring()
    assert send(ring, frame(7, 0x0F, 0x33)) == [0x00, 0x0F, 0x33]
    assert send(ring, frame(9, 0x00, 0x00, True)) == [0x02, 0x80, 0x00]
    assert send(ring, frame(0xFF, 0x00, 0x00, True)) == [0xFF, 0x80, 0x00]
    assert ring.top.shadow[0] == 0
    assert all(engine.shadow == [1] for engine in ring.engines)


def test_second_frame_without_gap_passes_through():
    ring = Ring()
    run = frame(1, 0x00, 0x00, True) + frame(0, 0x00, 0x12, True)
    assert send(ring, run) == [0xFF] + run[1:]
    assert ring.engines[0].shadow == [0]
    assert ring.top.shadow[0] == 0


def test_short_run_does_nothing():
    ring = Ring()
    assert send(ring, [0, 0x80]) == [0xFF, 0x80]
    assert ring.top.shadow[0] == 0


def test_shift_is_clamped_and_masked():
    ring = Ring()
    write(ring, 0, 0x06, 0x07)
    assert read(ring, 0, 0x06) == 6
    write(ring, 0, 0x06, 0xFB)
    assert read(ring, 0, 0x06) == 3


def test_unmapped_and_read_only_addresses():
    ring = Ring()
    for hop, address in ((0, 0x17), (0, 0x7F), (3, 0x01), (3, 0x0D), (3, 0x11)):
        write(ring, hop, address, 0x5C)
        assert read(ring, hop, address) == 0
    write(ring, 0, 0x0F, 0x00)
    assert read(ring, 0, 0x0F) == TOP_ID
    write(ring, 0, 0x10, 0x44)
    assert read(ring, 0, 0x10) == 0


def test_commit_copies_shadow_into_active():
    ring = Ring()
    ring.top.finish_transfer()
    for address, value in enumerate((0x34, 0x12, 0x78, 0x56, 0xBC, 0x9A, 0x02)):
        write(ring, 0, address, value)
    assert [read(ring, 0, 0x10 + address) for address in range(7)] == [0] * 7
    assert read(ring, 0, COMMIT) == 0

    write(ring, 0, COMMIT, 0x00)
    assert [read(ring, 0, 0x10 + address) for address in range(7)] == [0x34, 0x12, 0x78, 0x56, 0xBC, 0x9A, 2]
    assert read(ring, 0, COMMIT) == 1
    word = ring.top.finish_transfer()
    assert TopRegisters.settings(word) == Settings(0x1234, 0x5678, 0x9ABC, 2)
    assert read(ring, 0, COMMIT) == 0


def test_commit_during_a_transfer_sends_one_more():
    registers = TopRegisters()
    assert registers.finish_transfer() == (0,) * 7
    registers.write(0x00, 0x11)
    registers.write(COMMIT, 0)
    registers.write(0x00, 0x22)
    registers.write(COMMIT, 0)
    registers.write(0x00, 0x33)
    registers.write(COMMIT, 0)
    assert registers.finish_transfer()[0] == 0x11
    assert registers.read(COMMIT) == 1
    assert registers.finish_transfer()[0] == 0x33
    assert registers.read(COMMIT) == 0
    with pytest.raises(RuntimeError):
        registers.finish_transfer()


def test_core_applies_settings_at_packet_start():
    core = CoreSettings()
    assert not core.ready
    with pytest.raises(RuntimeError):
        core.packet_start()
    core.receive(Settings(shift=1))
    core.receive(Settings(shift=2))
    assert core.active is None
    assert core.packet_start() == Settings(shift=2)
    core.receive(Settings(shift=3))
    assert core.active == Settings(shift=2)
    assert core.packet_start() == Settings(shift=3)


def test_core_reset_requests_the_committed_copy():
    registers = TopRegisters()
    registers.finish_transfer()
    registers.write(0x06, 4)
    registers.write(COMMIT, 0)
    registers.finish_transfer()
    registers.write(0x06, 5)
    registers.request_settings()
    assert TopRegisters.settings(registers.finish_transfer()).shift == 4


def test_engine_enable_commit():
    ring = Ring()
    write(ring, 2, 0x00, 0xFE)
    assert read(ring, 2, 0x00) == 0
    assert read(ring, 2, 0x10) == 1
    write(ring, 2, COMMIT, 0)
    assert read(ring, 2, 0x10) == 0
    assert read(ring, 3, 0x10) == 1


def test_snapshot():
    ring = Ring()
    write(ring, 0, SNAPSHOT, 0)
    assert read(ring, 0, SNAPSHOT) == 1
    write(ring, 0, SNAPSHOT, 0)
    ring.top.finish_snapshot(Counters(0x1234, 0x0102, 0xFFFF))
    assert [read(ring, 0, address) for address in range(0x09, 0x0F)] == [0x34, 0x12, 0x02, 0x01, 0xFF, 0xFF]
    with pytest.raises(RuntimeError):
        ring.top.finish_snapshot(Counters())

    write(ring, 6, SNAPSHOT, 0)
    ring.engines[5].finish_snapshot(0x10002, 70000)
    assert [read(ring, 6, address) for address in range(0x09, 0x0D)] == [0x02, 0x00, 0xFF, 0xFF]


def test_ring_reset_restores_defaults_and_drops_the_rest_of_a_run():
    ring = Ring()
    write(ring, 0, 0x00, 0x55)
    write(ring, 0, COMMIT, 0)
    write(ring, 4, 0x00, 0x00)

    run = [(1, value, 0) for value in frame(0, 0x02, 0x77, True)]
    cycles = run[:1] + [(1, 0, 1)] * 4 + run[1:] + [IDLE] * 10
    assert not any(valid for valid, _ in ring.run(cycles))
    assert ring.top.shadow == [0] * 7
    assert ring.top.committed == [0] * 7
    assert ring.engines[3].shadow == [1]
    assert read(ring, 0, 0x0F) == TOP_ID


def test_reset_forces_output_low_at_once():
    ring = Ring()
    cycles = [IDLE] + [(1, value, 0) for value in frame(6, 0x0F)] + [IDLE] * 4 + [(0, 0, 1)] + [IDLE] * 8
    assert not any(valid for valid, _ in ring.run(cycles))
