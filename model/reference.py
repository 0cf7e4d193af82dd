"""Floating-point reference of the update."""

import numpy as np

from model.fixed import bit_length, wrap

SCALE = 32768.0


def _complex(value):
    return complex(wrap(value[0] & 0xFFFF, 16), wrap(value[1] & 0xFFFF, 16))


def exponent(snapshots, context):
    """New exponent from the unshifted column norms, exactly as the engine forms it."""
    valid = context["valid"]
    old = context["exponent"] if valid else 0
    bound_r = 0
    bound_x = 0
    for c in range(4):
        if valid:
            norm = sum(int(_complex(context["r"][i][c]).real) ** 2 + int(_complex(context["r"][i][c]).imag) ** 2
                       for i in range(c)) + int(_complex(context["r"][c][c]).real) ** 2
            bound_r = max(bound_r, bit_length(norm))
        norm = sum(snapshots[n][c][0] ** 2 + snapshots[n][c][1] ** 2 for n in range(4))
        bound_x = max(bound_x, bit_length(norm))
    candidates = []
    if bound_r > 0:
        candidates.append(old + ((bound_r - 28) >> 1))
    if bound_x > 0:
        candidates.append((bound_x - 28) >> 1)
    new = max(-32, min(31, max(candidates) if candidates else old))
    return old, new


def _reflector(column):
    """w and u of I - w w^H / u that maps column onto -phase * norm * e0."""
    norm = np.linalg.norm(column)
    if norm == 0:
        return None
    alpha = column[0]
    phase = alpha / abs(alpha) if alpha != 0 else 1.0
    w = column / norm
    w[0] += phase
    return w, 1.0 + abs(alpha) / norm


def _apply(reflector, vector):
    if reflector is None:
        return vector.copy()
    w, u = reflector
    return vector - w * (np.vdot(w, vector) / u)


def update(snapshots, sqrt_lambda, context):
    """New R (stored scale), V, exponent and Z / 2 of one update, in complex128."""
    old, new = exponent(snapshots, context)
    valid = context["valid"]
    stacked = np.zeros((8, 4), dtype=complex)
    v = np.zeros((4, 2), dtype=complex)
    if valid:
        for i in range(4):
            stacked[i, i] = _complex(context["r"][i][i]).real
            for j in range(i + 1, 4):
                stacked[i, j] = _complex(context["r"][i][j])
            for m in range(2):
                v[i, m] = _complex(context["v"][i][m])
        stacked[:4] *= (sqrt_lambda / SCALE) * 2.0 ** (old - new) / SCALE
        v /= SCALE
    else:
        v[0, 0] = v[1, 1] = 1.0
    for n in range(4):
        for c in range(4):
            stacked[4 + n, c] = complex(snapshots[n][c][0], -snapshots[n][c][1]) / SCALE * 2.0 ** -new

    # Triangularize with a real non-negative diagonal
    rows = [0, 4, 5, 6, 7]
    for k in range(4):
        rows[0] = k
        x = stacked[rows, k].copy()
        norm = np.linalg.norm(x)
        if norm > 0:
            w = x / norm
            w[0] += 1.0
            u = w[0].real
        for j in range(k + 1, 4):
            y = stacked[rows, j].copy()
            if norm > 0:
                dot = np.vdot(w, y)
                stacked[rows[1:], j] = y[1:] - w[1:] * (dot / u)
            else:
                dot = 0.0
            stacked[k, j] = dot - y[0]
        stacked[k, k] = norm
    r = np.triu(stacked[:4])

    # Orthogonal iteration step and QR of Z
    z = r.conj().T @ (r @ v) / 2
    first = _reflector(z[:, 0].copy())
    reduced = _apply(first, z[:, 1])
    second = _reflector(reduced[1:].copy())
    basis = np.eye(4, dtype=complex)
    q0 = _apply(first, basis[:, 0])
    h1 = basis[:, 1].copy()
    h1[1:] = _apply(second, h1[1:])
    q1 = _apply(first, h1)
    return r, np.stack([q0, q1], axis=1), new, z
