"""Fixed-point arithmetic of the engine."""

import math

WORD_BITS = 18
ACCUMULATOR_BITS = 40
ONE = 1 << 15

SEED = [0] * 16 + [math.floor(2 ** 16 / math.sqrt((i + 0.5) / 64) + 0.5) for i in range(16, 64)]


def round_shift(value, shift):
    """Drop shift low bits to nearest, ties away from zero (shift <= 0 is exact)."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bit_length(value):
    return value.bit_length() if value > 0 else 0


def reciprocal_square_root(v):
    """Results of the reciprocal square root for the accumulator I component v."""
    if v <= 0:
        return {"m_r": 0, "m_q": 0, "sqrt": 0, "zf": ONE, "s_r": 0, "s_q": 0}
    j = (39 - (v.bit_length() - 1)) >> 1
    t = (v << (2 * j)) >> 16
    y = SEED[t >> 18] << 6

    # two Newton steps
    for _ in range(2):
        s1 = (y * y + (1 << 21)) >> 22
        s2 = (t * s1 + (1 << 23)) >> 24
        h = 3 * (1 << 22) - s2
        y = (y * h + (1 << 22)) >> 23

    m_r = (y + (1 << 6)) >> 7
    m_q = (y * y + (1 << 30)) >> 31
    square_root = (t * y + (1 << 30)) >> 31
    return {
        "m_r": m_r,
        "m_q": m_q,
        "sqrt": saturate(round_shift(square_root, j - 5), WORD_BITS),
        "zf": 0,
        "s_r": 5 - j,
        "s_q": 9 - 2 * j,
    }


def correct_sample(coefficient, sample):
    """Input correction of one complex Q1.15 sample by a Q2.14 coefficient."""
    cr, ci = coefficient
    xr, xi = sample
    real = saturate(round_shift(cr * xr - ci * xi, 14), 16)
    imag = saturate(round_shift(cr * xi + ci * xr, 14), 16)
    return real, imag


def split(word, bits):
    """Signed {Q, I} halves of a packed complex word."""
    mask = (1 << bits) - 1
    return wrap(word & mask, bits), wrap((word >> bits) & mask, bits)


def pack(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)
