"""Loopback mismatch estimator, bit-exact."""

import math

COEFFICIENT_ONE = 16384


# Split a packed {Q, I} word into signed components
def _complex(word, width):
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    real = word & mask
    imag = (word >> width) & mask
    real = real - (1 << width) if real >= half else real
    imag = imag - (1 << width) if imag >= half else imag
    return real, imag


def _pack(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# Multiply a by the conjugate of b
def _conj_product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def _round(value, shift):
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def _saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def normalize(value):
    """Shift a complex value right until both components fit 16 bits."""
    real, imag = value
    magnitude = (real if real >= 0 else ~real) | (imag if imag >= 0 else ~imag)
    shift = max(0, magnitude.bit_length() - 15)
    return (real >> shift, imag >> shift), shift


_SEED = [0] * 16 + [math.floor(2 ** 16 / math.sqrt((i + 0.5) / 64) + 0.5) for i in range(16, 64)]


def reciprocal_square_root(v):
    """m_q and s_q of the shared reciprocal square root."""
    if v <= 0:
        return 0, 0
    j = (39 - (v.bit_length() - 1)) >> 1
    t = (v << (2 * j)) >> 16
    y = _SEED[t >> 18] << 6
    for _ in range(2):
        s1 = (y * y + (1 << 21)) >> 22
        s2 = (t * s1 + (1 << 23)) >> 24
        h = 3 * (1 << 22) - s2
        y = (y * h + (1 << 22)) >> 23
    m_q = (y * y + (1 << 30)) >> 31
    return m_q, 9 - 2 * j


def accumulate(lb_samples, window_log2):
    """rho_0 to rho_3 of one window, as the 40-bit accumulators hold them."""
    prescale = max(0, window_log2 - 7)
    rho = [(0, 0)] * 4
    for word in lb_samples:
        tx = _complex(word & 0xFFFFFFFF, 16)
        for k in range(4):
            rx = _complex((word >> (32 * (k + 1))) & 0xFFFFFFFF, 16)
            real, imag = _conj_product(rx, tx)
            rho[k] = (rho[k][0] + (real >> prescale), rho[k][1] + (imag >> prescale))
    for real, imag in rho:
        assert -(1 << 39) <= real < (1 << 39) and -(1 << 39) <= imag < (1 << 39)
    return rho


def coefficient(rho_0, rho_k):
    """c_k = rho_0 / rho_k in Q2.14, with the rsq argument that it issues."""
    r0, s0 = normalize(rho_0)
    rk, sk = normalize(rho_k)
    v = _conj_product(rk, rk)[0]
    p, sp = normalize(_conj_product(r0, rk))
    m_q, s_q = reciprocal_square_root(v)
    if r0 == (0, 0) or rk == (0, 0):
        return (COEFFICIENT_ONE, 0), v
    n = 30 + s_q + sk - s0 - sp
    real = _saturate(_round(p[0] * m_q, n), 16)
    imag = _saturate(_round(p[1] * m_q, n), 16)
    return (real, imag), v


def measure(lb_samples, window_log2):
    """c1, c2 and c3 of one window as 32-bit {Q, I} Q2.14 words."""
    assert len(lb_samples) == 1 << window_log2
    rho = accumulate(lb_samples, window_log2)
    words = []
    for k in range(1, 4):
        (real, imag), _ = coefficient(rho[0], rho[k])
        words.append(_pack(real, imag))
    return words
