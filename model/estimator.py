"""Loopback mismatch estimator, bit-exact."""

from model.fixed import reciprocal_square_root, round_shift, saturate, split, wrap

ACCUMULATOR_BITS = 40
COEFFICIENT_ONE = 16384


def conj_product(a, b):
    """a * conj(b), exact."""
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def normalize(value):
    """Shift a complex value right until both components fit 16 bits, and the shift."""
    real, imag = value
    magnitude = (real if real >= 0 else ~real) | (imag if imag >= 0 else ~imag)
    shift = max(0, magnitude.bit_length() - 15)
    return (real >> shift, imag >> shift), shift


def accumulate(lb_samples):
    """rho_0 to rho_3 of one window, as the wrapping 40-bit accumulators hold them."""
    rho = [(0, 0)] * 4
    for word in lb_samples:
        tx = split(word & 0xFFFFFFFF, 16)
        for k in range(4):
            rx = split((word >> (32 * (k + 1))) & 0xFFFFFFFF, 16)
            real, imag = conj_product(rx, tx)
            rho[k] = (wrap(rho[k][0] + real, ACCUMULATOR_BITS), wrap(rho[k][1] + imag, ACCUMULATOR_BITS))
    return rho


def coefficient(rho_0, rho_k):
    """c_k = rho_0 / rho_k as Q2.14 components, and the reciprocal-square-root argument issued for it."""
    r0, s0 = normalize(rho_0)
    rk, sk = normalize(rho_k)
    v = conj_product(rk, rk)[0]
    p, sp = normalize(conj_product(r0, rk))
    result = reciprocal_square_root(v)
    if r0 == (0, 0) or rk == (0, 0):
        return (COEFFICIENT_ONE, 0), v
    n = 30 + result["s_q"] + sk - s0 - sp
    real = saturate(round_shift(p[0] * result["m_q"], n), 16)
    imag = saturate(round_shift(p[1] * result["m_q"], n), 16)
    return (real, imag), v


def measure(lb_samples, window_log2):
    """c1, c2 and c3 of one window as 32-bit {Q, I} Q2.14 words."""
    assert len(lb_samples) == 1 << window_log2
    rho = accumulate(lb_samples)
    words = []
    for k in range(1, 4):
        (real, imag), _ = coefficient(rho[0], rho[k])
        words.append(((imag & 0xFFFF) << 16) | (real & 0xFFFF))
    return words
