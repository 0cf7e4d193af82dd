"""Model against the floating-point reference."""

import random

import numpy as np

from model import reference
from model.accuracy import stored
from model.engine import empty_context
from model.huambo import Huambo
from model.vectors import Channel, quantize


def test_model_follows_reference():
    rng = random.Random(7)
    machine = Huambo().engine
    channels = [Channel(rng, 2.0 ** rng.uniform(-8, -1), paths=4, noise=0.2) for _ in range(6)]
    contexts = [empty_context() for _ in channels]
    for _ in range(150):
        subband = rng.randrange(len(channels))
        snapshots = [[quantize(value) for value in channels[subband].snapshot()] for _ in range(4)]
        result = machine.run(snapshots, 31130, contexts[subband])
        expected_r, expected_v, exponent, _ = reference.update(snapshots, 31130, contexts[subband])
        contexts[subband] = result["context"]
        r, v = stored(result["context"])
        assert result["context"]["exponent"] == exponent
        assert np.abs(r - expected_r).max() < 8 / 32768
        assert np.abs(v[:, 0] - expected_v[:, 0]).max() < 8 / 32768
