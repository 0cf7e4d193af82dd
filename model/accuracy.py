"""Error of the bit-exact model against the floating-point reference."""

import argparse
import random
import sys

import numpy as np

from model import reference
from model.engine import empty_context
from model.huambo import Huambo
from model.vectors import Channel, quantize

SCALE = 32768.0


def stored(context):
    r = np.zeros((4, 4), dtype=complex)
    v = np.zeros((4, 2), dtype=complex)
    for i in range(4):
        for j in range(i, 4):
            r[i, j] = complex(*context["r"][i][j]) / SCALE
        for m in range(2):
            v[i, m] = complex(*context["v"][i][m]) / SCALE
    return r, v


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare the model with the floating-point reference.")
    parser.add_argument("--updates", type=int, default=4000)
    parser.add_argument("--subbands", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    model = Huambo()
    engine = model.engine
    channels = []
    for _ in range(arguments.subbands):
        amplitude = 2.0 ** rng.uniform(-9, -1)
        channels.append(Channel(rng, amplitude, paths=rng.randint(1, 4), noise=rng.choice([0.01, 0.05, 0.2])))
    contexts = [empty_context() for _ in channels]
    lambdas = [rng.choice([16384, 29491, 31130, 32440, 32767]) for _ in channels]
    worst = {"r": (0.0, None), "v0": (0.0, None), "v1": (0.0, None)}
    errors = {"r": [], "v0": [], "v1": []}
    conditions = []

    for index in range(arguments.updates):
        subband = rng.randrange(len(channels))
        snapshots = [[quantize(value) for value in channels[subband].snapshot()] for _ in range(4)]
        context = contexts[subband]
        result = engine.run(snapshots, lambdas[subband], context)
        expected_r, expected_v, exponent, z = reference.update(snapshots, lambdas[subband], context)
        singular = np.linalg.svd(z, compute_uv=False)
        conditions.append(singular[1] / singular[0] if singular[0] > 0 else 0.0)
        new = result["context"]
        assert new["exponent"] == exponent, "exponent differs from the reference"
        r, v = stored(new)
        measured = {
            "r": np.abs(r - expected_r).max(),
            "v0": np.abs(v[:, 0] - expected_v[:, 0]).max(),
            "v1": np.abs(v[:, 1] - expected_v[:, 1]).max(),
        }
        for key, value in measured.items():
            errors[key].append(value)
            if value > worst[key][0]:
                worst[key] = (value, index)
        contexts[subband] = new
        if (index + 1) % 1000 == 0:
            print(f"accuracy: {index + 1} updates, largest so far: "
                  + ", ".join(f"{key} {value * SCALE:.1f} LSB" for key, (value, _) in worst.items()))

    print(f"accuracy: {arguments.updates} updates on {arguments.subbands} subbands, seed {arguments.seed}")
    print("accuracy: error in LSB of Q1.15      largest  99.9th pct   median  updates")
    for key, name in (("r", "R"), ("v0", "V column 0"), ("v1", "V column 1")):
        values = np.array(errors[key]) * SCALE
        print(f"accuracy: {name:28s} {values.max():8.2f} {np.percentile(values, 99.9):10.2f} "
              f"{np.median(values):8.2f}  {len(values)}")

    # Second column against the conditioning of Z
    conditions = np.array(conditions)
    values = np.array(errors["v1"]) * SCALE
    for low, high in ((0.1, 1.01), (0.01, 0.1), (0.001, 0.01), (0.0, 0.001)):
        selected = values[(conditions >= low) & (conditions < high)]
        if len(selected):
            label = f"V column 1, s2/s1 in [{low:g}, {min(high, 1):g})"
            print(f"accuracy: {label:28s} {selected.max():8.2f} {np.percentile(selected, 99.9):10.2f} "
                  f"{np.median(selected):8.2f}  {len(selected)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
