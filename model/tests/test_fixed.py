"""Rounding and reciprocal square root."""

import math
import random

from model.fixed import reciprocal_square_root, round_shift, saturate


def test_round_ties_away_from_zero():
    assert round_shift(3, 1) == 2
    assert round_shift(-3, 1) == -2
    assert round_shift(5, 1) == 3
    assert round_shift(-5, 1) == -3
    assert round_shift(1, 1) == 1
    assert round_shift(-1, 1) == -1
    assert round_shift(6, 2) == 2
    assert round_shift(-6, 2) == -2
    assert round_shift(-7, 2) == -2
    assert round_shift(7, 0) == 7
    assert round_shift(-7, -3) == -56


def test_saturate():
    assert saturate(131072, 18) == 131071
    assert saturate(-131073, 18) == -131072
    assert saturate(-131072, 18) == -131072
    assert saturate(42, 18) == 42


def test_rsq_of_zero_and_negative():
    for v in (0, -1, -(1 << 39)):
        results = reciprocal_square_root(v)
        assert results == {"m_r": 0, "m_q": 0, "sqrt": 0, "zf": 1 << 15, "s_r": 0, "s_q": 0}


def test_rsq_against_math():
    rng = random.Random(5)
    values = [1, 2, 3, (1 << 30), (1 << 31), (1 << 39) - 1] + [rng.randrange(1, 1 << 39) for _ in range(3000)]
    values += [rng.randrange(1 << b, 1 << (b + 1)) for b in range(39) for _ in range(20)]
    for v in values:
        results = reciprocal_square_root(v)
        volume = v / 2 ** 30
        assert results["zf"] == 0

        # x * m_r with shift s_r gives x / sqrt(V)
        inverse_root = results["m_r"] / 2 ** 15 * 2.0 ** -results["s_r"]
        assert abs(inverse_root * math.sqrt(volume) - 1) < 2 ** -13

        # x * m_q with shift s_q - 1 gives x / V
        inverse = results["m_q"] / 2 ** 15 * 2.0 ** -(results["s_q"] - 1)
        assert abs(inverse * volume - 1) < 2 ** -12

        # sqrt is sqrt(V) as a W value, saturated
        expected = min(math.sqrt(volume) * 2 ** 15, 131071)
        assert abs(results["sqrt"] - expected) <= max(1.0, expected * 2 ** -14)


def test_rsq_one_and_two():
    # the inverse pivots of the reflectors lie in [1, 2], where s_q is 1
    for v in range(1 << 30, (1 << 31) + 1, 1 << 22):
        assert reciprocal_square_root(v)["s_q"] == 1
