import io

import pytest

from gen_cases import CASES, build, check_files, corners_case, settings_case, write_files
from stream import Settings, deal_stream, output_beats


@pytest.fixture(scope="module")
def files():
    return build(out=io.StringIO())


def test_committed_cases_match_the_model(files):
    assert check_files(files, CASES) == []


def test_check_fails_on_a_changed_missing_or_extra_file(files, tmp_path):
    write_files(files, tmp_path)
    assert check_files(files, tmp_path) == []

    expected = tmp_path / "one_point" / "expected.hex"
    text = expected.read_text()
    expected.write_text(text.replace("02F0", "02F1", 1))
    (tmp_path / "random" / "load.hex").unlink()
    (tmp_path / "random" / "notes.txt").write_text("x\n")
    assert sorted(check_files(files, tmp_path)) == [
        "differs one_point/expected.hex", "missing random/load.hex", "not generated random/notes.txt"]


def test_check_fails_without_the_folder(files, tmp_path):
    assert len(check_files(files, tmp_path / "absent")) == len(files)


def test_every_list_ends_with_the_marker(files):
    for name, text in files.items():
        if name.endswith(".hex") and not name.endswith(("settings.hex", "settings_b.hex", "counters.hex")):
            lines = text.splitlines()
            assert lines[-1].startswith("F"), name
            assert not any(line.startswith("F") for line in lines[:-1]), name
            assert len({len(line) for line in lines}) == 1, name


def test_line_widths(files):
    widths = {"input.hex": 17, "expected.hex": 12, "settings.hex": 4, "counters.hex": 4,
              "load.hex": 9, "bytes.hex": 3, "ring_in.hex": 3, "ring_expected.hex": 3}
    for name, text in files.items():
        base = name.split("/")[-1].replace("_b.hex", ".hex")
        if base in widths:
            assert {len(line) for line in text.splitlines()} == {widths[base]}, name


def test_corner_tiles():
    case = corners_case()
    tiles = deal_stream(case.beats, case.settings)
    kept = [tile.kept for tile in tiles]
    assert kept[0] == 1
    assert 1024 in kept and 1025 in kept
    assert sum(tile.header_only for tile in tiles) == 2
    assert any(tile.overflow and tile.dropped for tile in tiles)
    first_below = tiles[9]
    assert first_below.dropped == 1 and first_below.kept == 20


def test_settings_tiles_differ_between_the_sets():
    case = settings_case()
    tiles_a = deal_stream(case.beats, case.settings)
    tiles_b = deal_stream(case.beats, case.settings_b)
    assert all(tile.dropped == 0 for tile in tiles_a + tiles_b)
    assert all(output_beats(a) != output_beats(b) for a, b in zip(tiles_a, tiles_b))
    assert case.settings_b != Settings()
