import pathlib

import numpy as np

import cases
import quality

ROOT = pathlib.Path(__file__).resolve().parents[2]
COMMITTED = ROOT / "tests" / "cases"


def test_committed_cases_are_current(tmp_path):
    cases.write_units(tmp_path / "unit")
    cases.write_case(tmp_path / "top", "short", cases.short_drops(5), 10, cases.DEFAULT_FLOOR, 0,
                     "two slots, five candidates on carrier 0 (indices 0 to 2, 6, 7) and four on carrier 1")
    cases.write_case(tmp_path / "top", "full", [cases.drops.slot_drop(seed) for seed in (500, 501, 502)], 10,
                     cases.DEFAULT_FLOOR, 0, "three slots, 48 candidates on each carrier")
    cases.write_settings_case(tmp_path / "top", "settings")
    cases.write_case(tmp_path / "top", "resets", cases.short_drops(5) * 32, 10, cases.DEFAULT_FLOOR, 0,
                     "64 slots of the short cell, three slots apart, for the domain resets", spacing=3)
    cases.write_case(tmp_path / "top", "board", cases.short_drops(5) * 5, 10, cases.DEFAULT_FLOOR, 0,
                     "ten slots of the short cell, three slots apart, for the board units", spacing=3)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.txt")) + [pathlib.Path("unit/codebook.mem")]
    assert len(written) > 20
    stale = [str(name) for name in written if (COMMITTED / name).read_text() != (tmp_path / name).read_text()]
    assert not stale, "regenerate with python3 model/cases.py: %s" % stale


def frame_fields(text):
    fields = text.split()
    return int(fields[0], 16), int(fields[1], 16), bytes(int(value, 16) for value in fields[3:])


def test_frames_check_and_parse():
    import zlib
    lines = (COMMITTED / "top" / "short" / "du_frames.txt").read_text().splitlines()[1:]
    kinds = []
    for text in lines:
        kind, slot, frame = frame_fields(text)
        assert len(frame) == int(text.split()[2], 16) and len(frame) >= 64
        assert zlib.crc32(frame[:-4]).to_bytes(4, "little") == frame[-4:]
        assert frame[12:14] == b"\x88\xb5" and frame[14] == kind
        kinds.append(kind)
    assert kinds.count(0x02) == 14 and kinds.count(0x01) == 8


def test_planted_fcs_error_is_seen():
    import zlib
    text = (COMMITTED / "top" / "short" / "du_frames.txt").read_text().splitlines()[1]
    _, _, frame = frame_fields(text)
    bad = bytearray(frame)
    bad[30] ^= 1
    assert zlib.crc32(bytes(bad[:-4])).to_bytes(4, "little") != bytes(bad[-4:])


def test_link_payload_length():
    for link in (0, 1):
        for text in (COMMITTED / "top" / "full" / ("link%d.txt" % link)).read_text().splitlines()[1:]:
            fields = text.split()
            assert int(fields[1], 16) == 7168 and len(fields) == 7170
            assert "8000" not in fields[2:]


def fake_row(leakage, equal):
    return dict(equal=equal, same_set=equal, layers=2, float_layers=2, spread=45.0,
                leakage=np.array([leakage]), transmit=np.array([leakage]), norms=np.ones(2),
                weight_error=0.0, gain_error=0.0, saturated=0, stop="full")


def test_quality_report_fails_on_missed_bars():
    good = [fake_row(-60.0, True)] * 100
    assert quality.report(good, 1024, 0, 48, 1.0, "x")[1]
    leaky = good[:-1] + [fake_row(-20.0, True)]
    text, passed = quality.report(leaky, 1024, 0, 48, 1.0, "x")
    assert not passed and "leakage at member <= -30 dB: MISSED" in text
    unequal = good[:98] + [fake_row(-60.0, False)] * 2
    text, passed = quality.report(unequal, 1024, 0, 48, 1.0, "x")
    assert not passed and "groups >= 99 %: MISSED" in text
