"""Block-level model of Huambo-RBF."""

from model import schedule
from model.engine import Engine, empty_context
from model.estimator import measure
from model.fixed import correct_sample, pack, split

COEFFICIENT_ONE = (16384, 0)


def unpack_beat(word):
    """Chains 0 to 3 of a 128-bit snapshot beat as (I, Q) pairs."""
    return [split((word >> (32 * chain)) & 0xFFFFFFFF, 16) for chain in range(4)]


def pack_column(column):
    """An eigenvector as one 128-bit eig_data beat."""
    word = 0
    for row, value in enumerate(column):
        word |= pack(value, 16) << (32 * row)
    return word


def unpack_coefficients(words):
    """c1 to c3 from three 32-bit {Q, I} Q2.14 words."""
    return [split(word, 16) for word in words]


def correct_block(beats, coefficients):
    """Apply c0 = 1 and c1..c3 to four beats."""
    factors = [COEFFICIENT_ONE] + list(coefficients)
    return [[correct_sample(factors[chain], sample) for chain, sample in enumerate(unpack_beat(beat))]
            for beat in beats]


class Huambo:
    """Framing, input correction, contexts and the engine, beat by beat."""

    def __init__(self, lanes=schedule.LANES, rom=None):
        if rom is None:
            _, rom = schedule.build(lanes)
        self.engine = Engine(rom, lanes)
        self.reset_core()

    def reset_core(self):
        """Clear every context and drop an open block, as a core reset does."""
        self.contexts = [empty_context() for _ in range(256)]
        self.open_block = None
        self.dropped = 0

    def beat(self, tag, word, coefficients, sqrt_lambda):
        """Take one snapshot beat; returns (tag, eig_data beats) when it completes a block."""
        if self.open_block is not None and self.open_block["tag"] != tag:
            self.dropped += 1
            self.open_block = None
        if self.open_block is None:
            self.open_block = {"tag": tag, "coefficients": list(coefficients), "beats": []}
        self.open_block["beats"].append(word)
        if len(self.open_block["beats"]) < 4:
            return None
        block = self.open_block
        self.open_block = None
        return tag, self.update(tag, block["beats"], block["coefficients"], sqrt_lambda)

    def update(self, tag, beats, coefficients, sqrt_lambda):
        """One block of four raw beats; returns the two eig_data beats."""
        snapshots = correct_block(beats, coefficients)
        result = self.engine.run(snapshots, sqrt_lambda, self.contexts[tag])
        self.contexts[tag] = result["context"]
        return [pack_column(column) for column in result["v_out"]]

    def measure(self, lb_samples, window_log2):
        return measure(lb_samples, window_log2)
