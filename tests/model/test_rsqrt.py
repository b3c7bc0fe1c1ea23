import math
import random

import pytest

import fixed
import gen_tables


def test_seed_formula():
    expected = [math.floor(2 ** 17 / math.sqrt((k + 32.5) / 32) + 0.5) for k in range(96)]
    assert gen_tables.seed_table() == expected


def test_seed_file_matches_generator(tmp_path):
    target = tmp_path / "seed.mem"
    gen_tables.write_mem(target)
    committed = gen_tables.pathlib.Path(__file__).resolve().parents[2] / "rtl" / "rsqrt_seed.mem"
    assert committed.read_text() == target.read_text()
    lines = committed.read_text().splitlines()
    assert lines[0].startswith("//") and "model/gen_tables.py" in lines[0]
    assert len(lines) == 97


def relative_error(x):
    y1, a = fixed.rsqrt(x)
    return y1 * 2.0 ** (a - 33) * math.sqrt(x) - 1


@pytest.mark.parametrize("x", [1, 2, 3, 255, 256, 65535, 2 ** 32, 2 ** 34 - 1, 2 ** 34, 2 ** 40 + 12345])
def test_rsqrt_accuracy(x):
    assert abs(relative_error(x)) < 1e-4


def test_rsqrt_range():
    generator = random.Random(5)
    for _ in range(2000):
        x = generator.randrange(1, 1 << generator.randrange(1, 56))
        y1, a = fixed.rsqrt(x)
        assert (1 << 16) - 1 <= y1 < (1 << 17)
        assert abs(relative_error(x)) < 1e-4


def test_rsqrt_known_word():
    # x = 2^34: z = 2^32, seed 130060, sq = t = 129055, h = 132080
    assert fixed.rsqrt(1 << 34) == (131060, -1)


def test_rsqrt_rejects_zero():
    with pytest.raises(ValueError):
        fixed.rsqrt(0)


def test_newton_result_over_every_seed_input():
    # y1 depends on x only through z >> 16, so all 2^18 - 2^16 cases are covered
    largest, smallest = 0, 1 << 18
    for top in range(1 << 16, 1 << 18):
        y1, a = fixed.rsqrt(top << 16)
        assert a == 0
        largest, smallest = max(largest, y1), min(smallest, y1)
    assert largest == 131060 and smallest == 65535
