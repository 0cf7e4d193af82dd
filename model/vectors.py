"""Test vectors of the testbench runs."""

import argparse
import cmath
import math
import pathlib
import random
import sys

from model import schedule
from model.fixed import pack
from model.huambo import Huambo, unpack_coefficients

OUTPUT = schedule.REPOSITORY / "tests" / "cases"
MEASURED = 0xFF
SQRT_LAMBDA = 31130
WINDOW_LOG2 = 6


def quantize(value, scale=32768):
    real = max(-32768, min(32767, round(value.real * scale)))
    imag = max(-32768, min(32767, round(value.imag * scale)))
    return real, imag


def beat_word(samples):
    word = 0
    for chain, sample in enumerate(samples):
        word |= pack(sample, 16) << (32 * chain)
    return word


def coefficient_word(value):
    return pack(quantize(value, 16384), 16)


class Channel:
    """A subband seen by four receive chains: a few paths plus noise."""

    def __init__(self, rng, amplitude, paths=3, noise=0.05):
        self.rng = rng
        self.amplitude = amplitude
        self.noise = noise
        self.paths = []
        for path in range(paths):
            angle = rng.uniform(-math.pi / 2, math.pi / 2)
            gain = 10 ** (-rng.uniform(0, 15) / 20) if path else 1.0
            steering = [cmath.exp(1j * math.pi * chain * math.sin(angle)) for chain in range(4)]
            self.paths.append((gain, steering))

    def snapshot(self):
        rng = self.rng
        samples = [complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise)) for _ in range(4)]
        for gain, steering in self.paths:
            symbol = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * gain / math.sqrt(2)
            for chain in range(4):
                samples[chain] += symbol * steering[chain]
        return [value * self.amplitude for value in samples]


class Run:
    def __init__(self, name, seed, sqrt_lambda=SQRT_LAMBDA, window_log2=WINDOW_LOG2):
        self.name = name
        self.rng = random.Random(seed)
        self.sqrt_lambda = sqrt_lambda
        self.window_log2 = window_log2
        self.records = []
        self.coefficient_sets = []
        self.loopback = []
        self.measured = []
        self.mismatch = [1.0] + [cmath.rect(self.rng.uniform(0.8, 1.2), self.rng.uniform(-math.pi, math.pi))
                                 for _ in range(3)]
        self.channels = {}

    # Coefficient sources
    def add_set(self, coefficients):
        self.coefficient_sets.append([coefficient_word(value) for value in coefficients])
        return len(self.coefficient_sets) - 1

    def matched_set(self):
        return self.add_set([1 / gain for gain in self.mismatch[1:]])

    def add_loopback(self):
        rng = self.rng
        for _ in range(1 << self.window_log2):
            tx = cmath.rect(0.3, rng.choice([0.25, 0.75, 1.25, 1.75]) * math.pi)
            word = pack(quantize(tx), 16)
            for chain in range(4):
                noise = complex(rng.gauss(0, 0.004), rng.gauss(0, 0.004))
                word |= pack(quantize(0.8 * self.mismatch[chain] * tx + noise), 16) << (32 * (chain + 1))
            self.loopback.append(word)

    def add_loopback_samples(self, samples):
        """Explicit loopback samples, each (tx, [rx0, rx1, rx2, rx3]) as (I, Q) integer pairs."""
        assert len(samples) == 1 << self.window_log2
        for tx, rx in samples:
            word = pack(tx, 16)
            for chain in range(4):
                word |= pack(rx[chain], 16) << (32 * (chain + 1))
            self.loopback.append(word)

    def add_cancelling_loopback(self, seed):
        """Full-scale samples in pairs whose products cancel, and two small ones.

        The sums then stay below 2^15, so the estimator normalizes with a shift of 0 and an error in
        any bit of any product changes the coefficients.
        """
        rng = random.Random(seed)
        size = 1 << self.window_log2
        pairs = []
        for _ in range(size // 2 - 1):
            tx = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            rx = [(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(4)]
            pairs.append((tx, rx))
        samples = [(tx, rx) for tx, rx in pairs] + [(tx, [(-r, -i) for r, i in rx]) for tx, rx in pairs]
        for _ in range(2):
            tx = (rng.choice([-1, 1]) * rng.randint(10, 90), rng.choice([-1, 1]) * rng.randint(10, 90))
            rx = [(rng.choice([-1, 1]) * rng.randint(10, 90), rng.choice([-1, 1]) * rng.randint(10, 90))
                  for _ in range(4)]
            samples.append((tx, rx))
        rng.shuffle(samples)
        self.add_loopback_samples(samples)

    def add_edge_loopback(self, seed, weak_reference):
        """Loopback that drives the estimator into its special cases.

        With weak_reference clear, chain 1 is silent (rho_1 = 0, so c1 = 1.0), chain 2 correlates to a
        single LSB (the shift n falls below -3 and c2 saturates) and chain 3 is an ordinary chain. With
        weak_reference set, rho_0 is a single LSB, so chain 1 takes n above 32 (c1 = 0), chain 2 is silent
        and chain 3 correlates to a few LSB (a small positive n).
        """
        rng = random.Random(seed)
        samples = []
        for index in range(1 << self.window_log2):
            tx = quantize(cmath.rect(0.3, rng.choice([0.25, 0.75, 1.25, 1.75]) * math.pi))
            usual = [quantize(0.8 * self.mismatch[chain] * complex(*tx) / 32768
                              + complex(rng.gauss(0, 0.004), rng.gauss(0, 0.004))) for chain in range(4)]
            silent = (0, 0)
            if weak_reference:
                rx = [silent, usual[1], silent, silent]
                if index == 0:
                    tx = (1, 0)
                    rx = [(1, 0), usual[1], silent, (3, -2)]
            else:
                rx = [usual[0], silent, silent, usual[3]]
                if index == 0:
                    tx = (1, 0)
                    rx = [usual[0], silent, (0, 1), usual[3]]
            samples.append((tx, rx))
        self.add_loopback_samples(samples)

    # Blocks
    def channel(self, tag, amplitude=0.2):
        if tag not in self.channels:
            self.channels[tag] = Channel(self.rng, amplitude)
        return self.channels[tag]

    def block(self, tag, source, beats=4, reset=False, samples=None):
        if samples is None:
            channel = self.channel(tag)
            samples = []
            for _ in range(4):
                values = channel.snapshot()
                samples.append([quantize(value * gain) for value, gain in zip(values, self.mismatch)])
        words = [beat_word(samples[n]) if n < beats else 0 for n in range(4)]
        self.records.append({"tag": tag, "source": source, "beats": beats, "reset": reset, "words": words})

    def partial(self, tag, source, beats):
        self.block(tag, source, beats)

    # Expected results
    def expected(self, model):
        if self.loopback:
            self.measured = model.measure(self.loopback, self.window_log2)
        model.reset_core()
        updates = []
        for index, record in enumerate(self.records):
            if record["beats"] < 4:
                following = self.records[index + 1] if index + 1 < len(self.records) else None
                assert following is not None and following["tag"] != record["tag"], "a partial block needs a tag change"
            if record["reset"]:
                model.reset_core()
            if record["source"] == MEASURED:
                assert self.measured, f"{self.name}: measured coefficients without loopback"
                words = self.measured
            else:
                words = self.coefficient_sets[record["source"]]
            coefficients = unpack_coefficients(words)
            for word in record["words"][:record["beats"]]:
                result = model.beat(record["tag"], word, coefficients, self.sqrt_lambda)
                if result is not None:
                    updates.append(result)
        return updates

    def write(self, model, folder):
        updates = self.expected(model)
        folder.mkdir(parents=True, exist_ok=True)
        params = [self.sqrt_lambda, self.window_log2, len(self.records), len(updates), len(self.loopback),
                  len(self.coefficient_sets)]
        _write(folder / "params.hex", params, 32)
        _write(folder / "coefs.hex", [word for words in self.coefficient_sets for word in words], 32)
        lines = []
        for record in self.records:
            header = record["tag"] | (record["source"] << 8) | (record["beats"] << 16) | (int(record["reset"]) << 20)
            lines += [header] + record["words"]
        _write(folder / "blocks.hex", lines, 128)
        lines = []
        for tag, columns in updates:
            lines += [tag] + columns
        _write(folder / "expect.hex", lines, 128)
        _write(folder / "lb.hex", self.loopback, 160)
        _write(folder / "measured.hex", self.measured, 32)
        return updates


def _write(path, words, bits):
    digits = bits // 4
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


# Runs
def run_workload():
    run = Run("workload", 101)
    run.add_loopback()
    tags = [run.rng.randrange(256) for _ in range(12)]
    for _ in range(48):
        run.block(run.rng.choice(tags), MEASURED)
    return run


def run_idle():
    return Run("idle", 102)


def run_quarter():
    run = Run("quarter", 103)
    source = run.matched_set()
    tags = [run.rng.randrange(256) for _ in range(4)]
    for _ in range(12):
        run.block(run.rng.choice(tags), source)
    return run


def run_repeat():
    run = Run("repeat", 104)
    source = run.matched_set()
    for _ in range(12):
        run.block(9, source)
    unity = run.add_set([1, 1, 1])

    # Set the first norm of a fresh context to 4424762 and then to 4828211
    # The first Newton step of the reciprocal square root leaves its estimate close to a rounding step for
    # these two arguments, so an error in the low bits of its carry-save rows changes m_r or m_q.
    first = [[(-394, -834), (350, -123), (176, -375), (-112, 385)],
             [(-351, 464), (-253, 134), (355, -215), (274, 344)],
             [(-590, 462), (0, 151), (175, 307), (366, -157)],
             [(515, -1552), (-96, -192), (-40, 146), (137, -310)]]
    second = [[(-865, 427), (282, -189), (114, -90), (-44, 3)],
              [(-746, -343), (380, -226), (300, -33), (188, -100)],
              [(854, 796), (59, -307), (39, 88), (-26, -149)],
              [(8, 1364), (242, -201), (-346, -77), (273, -355)]]
    run.block(20, unity, samples=first)
    run.block(21, unity, samples=second)

    # Store a column of R whose squared norm lies just below 2^29
    # The stored r02 has a positive imaginary part with bit 4 clear, so setting that bit in one operand of
    # the norm would carry the sum past 2^29 and raise the block exponent of the next update.
    edge = [[(746, -1330), (1765, -2768), (-17890, -16335), (2631, -1395)],
            [(1297, 1550), (1932, 690), (-16641, -16817), (849, 2079)],
            [(727, -424), (1538, 429), (-15520, 16558), (514, -1332)],
            [(590, -579), (-1566, 1634), (15554, -15611), (2439, 1976)]]
    run.block(22, unity, samples=edge)
    for _ in range(2):
        small = [[(run.rng.randint(-300, 300), run.rng.randint(-300, 300)) for _ in range(4)] for _ in range(4)]
        run.block(22, unity, samples=small)
    return run


def run_tags():
    run = Run("tags", 105)
    source = run.matched_set()
    tags = [run.rng.randrange(256) for _ in range(5)]
    previous = None
    for index in range(16):
        tag = run.rng.choice([tag for tag in tags if tag != previous])
        if index % 3 == 1:
            run.partial(tag, source, 1 + (index // 3) % 3)
        else:
            run.block(tag, source)
        previous = tag
    return run


def run_stalls():
    run = Run("stalls", 106)
    run.add_cancelling_loopback(206)
    source = run.matched_set()
    tags = [run.rng.randrange(256) for _ in range(3)]
    for _ in range(8):
        run.block(run.rng.choice(tags), source)
    return run


def run_coef():
    run = Run("coef", 107)
    sets = [run.matched_set()]
    for _ in range(3):
        sets.append(run.add_set([cmath.rect(run.rng.uniform(0.6, 1.6), run.rng.uniform(-math.pi, math.pi))
                                 for _ in range(3)]))
    order = [0, 0, 1, 1, 2, 0, 3, 3, 1, 2]
    tags = [run.rng.randrange(256) for _ in range(3)]
    for source in order:
        run.block(run.rng.choice(tags), source)

    # Coefficients at odd multiples of 0.5 put half of all corrected components on an exact tie
    ties = run.add_set([complex(0.5, 0.5), complex(1.5, -0.5), complex(-0.5, 1.5)])
    rng = random.Random(207)
    small = [[(rng.randint(-5, 5), rng.randint(-5, 5)) for _ in range(4)] for _ in range(4)]
    run.block(run.rng.choice(tags), ties)
    run.block(run.rng.choice(tags), ties, samples=small)
    run.block(run.rng.choice(tags), sets[0])
    run.block(run.rng.choice(tags), ties)
    return run


def run_ring():
    run = Run("ring", 108)
    source = run.matched_set()
    for tag in (3, 200, 3):
        run.block(tag, source)
    return run


def _reset_run(name, seed, reset_points):
    run = Run(name, seed)
    source = run.matched_set()
    tags = [run.rng.randrange(256) for _ in range(2)]
    for index in range(8):
        run.block(tags[index % 2], source, reset=index in reset_points)
    return run


def run_reset_core():
    run = _reset_run("reset_core", 109, {3, 6})
    run.add_edge_loopback(209, weak_reference=True)
    return run


def run_reset_ring():
    return _reset_run("reset_ring", 110, set())


def run_reset_both():
    return _reset_run("reset_both", 111, {4})


def run_fullscale():
    run = Run("fullscale", 112, sqrt_lambda=4096)
    unity = run.add_set([1, 1, 1])
    boost = run.add_set([cmath.rect(1.9, 0.7), cmath.rect(1.5, -2.0), cmath.rect(1.99, 3.0)])

    # Full-scale blocks on fresh contexts
    corner = [[(-32768, -32768)] * 4 for _ in range(4)]
    run.block(1, unity, samples=corner)
    half = [[(16384, 16384), (32767, 0), (0, -32768), (-23170, 23170)] for _ in range(4)]
    run.block(2, unity, samples=half)
    mixed = [[(run.rng.choice([-32768, 32767]), run.rng.choice([-32768, 32767])) for _ in range(4)] for _ in range(4)]
    run.block(3, boost, samples=mixed)

    # Weak subband near exponent -6, then a strong block
    for _ in range(3):
        weak = [[quantize(value) for value in run.channel(4, 0.006).snapshot()] for _ in range(4)]
        run.block(4, unity, samples=weak)
    strong = [[quantize(cmath.rect(0.5 * run.rng.uniform(0.95, 1.0), run.rng.uniform(-math.pi, math.pi)))
               for _ in range(4)] for _ in range(4)]
    run.block(4, unity, samples=strong)

    # Tiny samples and then silence down to the lowest exponent
    tiny = [[(run.rng.choice([-1, 1]), run.rng.choice([-1, 1])) for _ in range(4)] for _ in range(4)]
    run.block(5, unity, samples=tiny)
    silence = [[(0, 0)] * 4 for _ in range(4)]
    for _ in range(8):
        run.block(5, unity, samples=silence)
    run.block(5, unity, samples=corner)
    run.block(5, unity, samples=silence)
    run.add_edge_loopback(212, weak_reference=False)
    return run


RUNS = {
    "workload": run_workload,
    "idle": run_idle,
    "quarter": run_quarter,
    "repeat": run_repeat,
    "tags": run_tags,
    "stalls": run_stalls,
    "coef": run_coef,
    "ring": run_ring,
    "reset_core": run_reset_core,
    "reset_ring": run_reset_ring,
    "reset_both": run_reset_both,
    "fullscale": run_fullscale,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test vectors of every bench run.")
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args(argv)

    model = Huambo()
    total = 0
    for name in arguments.runs:
        run = RUNS[name]()
        updates = run.write(model, arguments.output / name)
        total += len(updates)
        print(f"vectors: {name}: {len(run.records)} records, {len(updates)} updates, "
              f"{len(run.loopback)} loopback samples, {len(run.coefficient_sets)} coefficient sets")
    print(f"vectors: {total} updates in total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
